Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. A second review of the plan followed. Each row below
is a fault that was shown with a concrete case, the fix now in the
specification, and the test or run that covers it. Runs are the testbench runs
of the verification plan (Vanderhoof-TXM verification plan, section Runs).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - R1
     - Outputs 96 to 143 read samples 0 to 47 of the oldest block after the new block, written as it arrives, has replaced them.
     - serious
     - Blocks are stored rotated by 16 per symbol, so the three taps of an output share one address, and the first 16 samples of the new block are written on their second visit.
     - ``workload`` compares every sample over three consecutive symbols with all taps non-zero; RTL assertion that no filter-state address is written before its last read.
   * - R2
     - A settings packet applied at once remaps ten queued symbols, and one landing between a load and the constraint passes makes ``X0`` differ from the loaded grid.
     - serious
     - Pending and active bank per carrier, tagged with a symbol count, copied at that carrier's load and held to the end of its filter pass. One global output offset, changed at a strobe.
     - ``settings``
   * - R3
     - A grid completed after its load pulls the spectrum towards data that was never loaded, and a symbol released at its last load can be overwritten before the last constraint pass.
     - serious
     - The underrun decision is latched at the load and holds for every pass. A symbol is released after the last constraint pass of the last slot.
     - ``underrun``; RTL assertion that no released ring position is read.
   * - R4
     - A carrier enabled again after a long pause sends the tails of old blocks, and a disabled carrier never sends its own tails.
     - serious
     - Past blocks count as zero after reset and after any idle slot. A disabled carrier runs two tail slots with a zero grid.
     - ``enable``
   * - R5
     - A core reset in mid-packet lets the rest of the packet be parsed as a header, and a coder reset cleared the core side of the FIFO asynchronously while the parser read it.
     - serious
     - Each reset reaches the other domain through a synchronizer as a synchronous flush. Bit 31 marks headers, and the parser drops words until a valid header.
     - ``reset_core``, ``reset_coder``, ``reset_both``
   * - R6
     - A 216-word coefficient load overlaps a filter pass.
     - serious
     - Coefficient packets are accepted only while every carrier is idle, and the set is marked not valid until its last tap (see also S2).
     - ``coefficients``; RTL assertion that no coefficient write meets a filter pass.
   * - R7
     - The unit estimates add to 39,800 cells, so the rule "nearest 36,000" would pick six carriers.
     - serious
     - Only 7 and 8 carriers keep nine macros, and a difference under 2% keeps 8. The plan's size is corrected from the first synthesis.
     - First synthesis at 7 and 8 carriers, recorded in the run records.
   * - R8
     - SRAM address and mask pins have a 0.04 ns slew limit that no cell meets at the slow corner.
     - minor
     - A buf_8 beside each pin in the wrapper, and the pins listed under ``[[timing.macro_pin]]``.
     - Electrical check at sign-off.
   * - R9
     - "Cells stay spread at 44%" misreads a utilization that counts the macros.
     - minor
     - The plan states both figures (44% of the core, about 12% outside the macros).
     - Floorplan check prints both figures.
   * - R10
     - Scan chain 0 is about a fifth of the others.
     - minor
     - Kept, so that no chain crosses clocks. The expected lengths are stated for the chain check.
     - Scan shift simulation and floorplan check.
   * - R11
     - The kit update's 10% more capacitance also moves slew and load, and a net at 92% of its limit fails.
     - minor
     - At freeze, slew and capacitance stay 10% under their limits and clock-pin slew under 135 ps at typical.
     - ECO run record.
   * - R12
     - With bank = lowest address bit, every butterfly of span 2 or more reads one bank twice.
     - minor
     - Bank = XOR of all seven address bits.
     - RTL assertion that no bank port is used twice in a cycle.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - S1
     - Nothing ties a grid packet to a strobe, so one late or lost packet shifts every later grid by a symbol or a carrier, and the mapper has no source for the burst type.
     - serious
     - Each grid header carries its carrier, burst type and a 6-bit symbol count. The block counts played symbols, derives the ring position from the distance, drops late grids and waits for a full ring.
     - ``underrun``, ``strobe`` (missing strobe), ``reset_coder``
   * - S2
     - A filter pass that starts while a coefficient packet is half written uses a mixture of old and new taps, and a reset can leave the mixture in place.
     - serious
     - A coefficient packet is accepted only while every carrier is idle, the set is not valid from its header to its last tap, and no slot is processed while it is not valid.
     - ``coefficients``, ``reset_core``
   * - S3
     - Two settings packets for different symbols of one carrier overwrite one pending bank, and a tag tied to "the next grid packet" is ambiguous.
     - serious
     - The tag is the symbol count from which the settings apply. A packet with the same tag replaces the pending one, and one with another tag waits at its header until the bank is taken into use.
     - ``settings``
   * - S4
     - After a coder-only reset the cleared write pointer can reach the core before the flush, so a stale FIFO entry completes a packet.
     - serious
     - The core-side flush is asserted asynchronously with the reset, so reads stop at once, while the cleared pointer needs two core edges to cross.
     - ``reset_coder`` with an empty FIFO in mid-packet, and the FIFO's unit check with a stand-in synchronizer that delays each bit by 0 to 10 ns: 600 coder resets alone at random phases, half with the FIFO drained and half with words in it, pass with no stale, lost or repeated word.
   * - S5
     - After a core-only reset the parser can take a coefficient payload word for a header.
     - serious
     - Bit 31 marks headers and is 0 in every payload word, with one 16-bit tap per coefficient word.
     - ``malformed``, ``reset_core`` in mid coefficient packet.
   * - S6
     - A core reset that falls near a ``coder_clk`` edge in mid-packet: nothing says whether the word at that edge is taken, and a ``cin_ready`` that followed the core reset only through its synchronized flush would take words at the next two coder edges while the core side is in reset.
     - minor
     - Either reset clears ``cin_ready`` through clear pins alone. A word on offer at an edge after the fall waits for the release, a word taken before the fall is lost with the cut packet, a fall within the coder's output budget of the edge may give either, and ``cin_ready`` returns at the fourth or fifth coder edge after the release, one later where a synchronizer resolves late.
     - ``reset_phase``: eleven falls across one coder period, 0.1 ns after and before the edges, with the next header taken first after each release; ``reset_core``.
