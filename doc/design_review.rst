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
     - The coder reset's flush is registered once in the core domain, and that register alone drives the FIFO's read side and the parser. They act on it at the second or third ``core_clk`` edge after the reset falls and on the cleared pointer at the third or fourth, and the parser drops the word on offer at the edge where it takes the flush. The coder side takes the core reset's flush through clear pins.
     - ``reset_coder`` with an empty FIFO in mid-packet; the FIFO's unit check with a stand-in synchronizer that delays each bit by 0 to 10 ns (600 coder resets at random phases with no stale, lost or repeated word); the stream check with every synchronizer flop taking its input at one of two edges (600 coder resets around the last words of packets, no wrong or cut packet committed); ``make check-reset-crossings`` on each synthesized netlist.
   * - S5
     - After a core-only reset the parser can take a coefficient payload word for a header.
     - serious
     - Bit 31 marks headers and is 0 in every payload word, with one 16-bit tap per coefficient word.
     - ``malformed``, ``reset_core`` in mid coefficient packet.
   * - S6
     - A core reset that falls near a ``coder_clk`` edge in mid-packet: nothing says whether the word at that edge is taken, and a ``cin_ready`` that followed the core reset only through its synchronized flush would take words at the next two coder edges while the core side is in reset.
     - minor
     - Either reset clears ``cin_ready`` through clear pins alone. A word on offer at an edge after the fall waits for the release, a word taken before the fall is lost with the cut packet, a fall within the coder's output budget of the edge may give either, and the interface gives the ``coder_clk`` edge after the release at which ``cin_ready`` returns (Vanderhoof-TXM interface, section Resets at the stream).
     - ``reset_phase``: eleven falls across one coder period, 0.1 ns after and before the edges, with the next header taken first after each release; ``reset_core``.

Clock structure review
----------------------

The clocking section of the plan for release 1.1 (Clock structure) was read
against the scripted floorplan, the constraints and the clock file before the
structure was built into the release. The reviewer worked from the flow's first
build of the structure on the new RTL, with placement and global-route wires.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - C1
     - The balance never settled: its target moved from 3.865 to 4.220 ns over six rounds, cells chosen by their light-load delay overshot, a root 0.10 to 0.23 ns early could not be corrected, and the roots ended 0.60 ns apart at global route with nothing checking the result.
     - serious
     - The target is the latest root before any delay. Each root takes the cell that comes nearest its gap, a cell that overshoots is taken out and not tried again there, and rounds go on until none adds a cell. After global route the roots are measured on the routed wires and evened out once more, and that stage stops when they end more than 0.3 ns apart.
     - The ``clock balance`` and ``clock roots`` lines of the clock and global-route stages, and the sign-off clock skew (Runs, Clock structure).
   * - C2
     - Nine SRAM clock pins lie 450 to 530 um from the band, and the gate copy on the band drove that wire through its delay cells: at ``u_work_ram1`` clk0 a clkdlybuf4s50_2 took 1.69 ns for a table value of 1.00, and the pin landed 0.41 ns after the mean.
     - serious
     - The SRAM pin's clkbuf_8 stands on the band beside its gate copy and drives the wire to the pin, so the delay cells behind the gate drive one pin.
     - Own clock arrival check, SRAM clock pins against their capture registers.
   * - C3
     - Delay cells went in front of gates on the always-running spine: the test for a buffer load did not match clkdlybuf, so after one cell behind a gate the next went in front. 97 cells on 56 copies toggled while their units were idle.
     - minor
     - Behind a gate a delay cell goes right after the gate, whatever the gate drives, unless it drives registers directly. Only buffer roots take it in front.
     - Clock power at the workload (Runs, Clock structure).
   * - C4
     - The estimate left out the wires' resistance and the slow edges after the run and the leads: 0.04 + 1.02 + 1.36 + 0.70 + 0.88 gives about 4.0 ns, not 3.44, and the latest branch was an SRAM pin, not a register group.
     - serious
     - The estimate counts wire resistance and input slew and gives 4.0 ns, which is taken as the aim. The SRAM pins no longer set the latest branch (C2).
     - Sign-off mean insertion at ss against the estimate (Runs, Clock structure).
   * - C5
     - The plan said hold at ff was unchanged in kind. Branches carry five to nine cells, and loaded delay cells and buffers behind slow edges scale from ss to ff by 2.4 to 4.3 against 1.3 for wires.
     - minor
     - The plan says that balance at ss does not hold at ff, hold is closed by repair on the built tree, and the spread is recorded per corner.
     - Sign-off hold at ff and the own clock arrival check at all three corners.
   * - C6
     - Halving by count whenever a group spanned more than 600 um left 18 roots of fewer than 24 loads, such as scheduler copies of one and two registers, each a root to balance.
     - minor
     - A group wider than 600 um is cut at the widest gap between its loads, a group is only split if both parts keep 24 loads, and groups under 48 loads are not split.
     - The clock stage's list of gate copies and their loads.
   * - C7
     - The plan put ``coder_clk``'s flops within 250 um of the pin (they lie 400 to 780 um away), the ungated registers at the west end only (the FIFO's output registers lie near 1,435 um), and its load table was not in the tree.
     - minor
     - Text corrected; the load table is generated into ``doc/generated`` and committed.
     - Reading the plan against the placed database.
   * - C8
     - The change of ``scan_en`` from shift to capture is not timed by sign-off, whose two modes hold it constant, and it now reaches 76 test-enable pins from 36 to 5,497 um.
     - minor
     - No change in this release. The flow's own timing leaves ``scan_en`` free and times it at the functional period of 12.6 ns, which is stricter than the 40 ns shift clock.
     - The flow's final timing reports with ``scan_en`` free.

Six-carrier derivative review
-----------------------------

The plan's section for the six-carrier derivative (Derivative: six carriers) was
first read against the requirements and the released block, which gave D1 to D5
before any design work. Once the RTL, the bench and a first routed layout of the
derivative stood, a second reader took the section against the specification,
the RTL, the constraints, the scripted floorplan and that layout, and read the
diff of the bench. That reading gave E1 to E5.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - D1
     - With two carriers' blocks in each of three macros, a carrier keeps both past blocks in one 1RW+1R macro, and every output cycle needs two reads and the new block's write there.
     - serious
     - Twelve past blocks, four to a macro, block ``m`` of carrier ``c`` in macro ``(c + (m mod 2)) mod 3``, so a carrier's two past blocks always lie in different macros. The map is the four-macro one at eight carriers.
     - Filter assertions ``blocks_apart``, ``ports_apart`` and ``read_before_write``; the filter unit check with three macros (``make unit``); ``six_workload`` compared sample by sample over three symbols for all six carriers.
   * - D2
     - Shares of 5,500 cycles read 5,500 against the throughput goal of 4,000, and the scheduler's 12-bit slot counter cannot count past 4,095.
     - serious
     - Slots of 3,888 cycles back to back from the strobe, every unit gated for the rest of the symbol time.
     - ``six_workload``'s ``carrier_symbol_cycles`` figure against the goal in sign-off.
   * - D3
     - New RTL text for the eight-carrier block gives a new placement, clock tree and views under the released name.
     - serious
     - The eight-carrier block keeps the ports, pins, pin order, outline and macro places of release 1.1, the abstract that chip integration holds. The fourth filter-state macro is left out by a define, since a generate block would rename the released instances.
     - Sign-off's frozen check against the routed DEF that the 1.1 commit builds, and the pin and macro tables read from the layout against the committed ones, which refuse a copy with one pin or one macro moved (``tests/released/run_pin_tables.sh``).
   * - D4
     - The bench that computes the locked throughput figure is no longer locked.
     - minor
     - The bench takes no check away from the eight-carrier runs, and its diff was read in the second reading below.
     - The lock check on the locked case files; the second reading regenerated the thirteen eight-carrier cases byte for byte and found no check removed.
   * - D5
     - The router's antenna cure or hold repair can take a drive-1 buffer from the cell LEF, and sign-off corners that keep the banned cells' Liberty would link it.
     - serious
     - Banned cells are dont_use in every stage, antennas are cured by diodes and metal bridges, the sign-off corners take the derived Liberty with no library of banned cells, and a banned-cell check runs on the synthesized and final netlists.
     - The banned-cell check in CI and in sign-off, seen to refuse a netlist with a buf_1. A first global route of the derivative had 3 buf_1 load gates from the antenna repair, which the diode-only cure removed.
   * - E1
     - The derivative's sign-off configuration took the eight-carrier second bench from the shared settings. That bench has no six-carrier define, so it built the eight-carrier top without its fourth filter-state macro, and sign-off's coverage failed in ``workload`` at carrier 4.
     - serious
     - The eight-carrier second bench moves to the eight-carrier settings, and the derivative gets a second bench of its own with the six-carrier define.
     - Sign-off coverage and mutants of ``vanderhoof_txm6``.
   * - E2
     - Nothing tied the define that leaves out the fourth macro to the carrier count. At eight carriers with the define the block elaborated without a warning and gave wrong bursts.
     - minor
     - An assertion at time 0 checks that the define and the carrier count agree.
     - The eight-carrier bench built with the define fails at time 0.
   * - E3
     - The interface note covered only ``vanderhoof_txm``, with no rule for packets naming carriers 6 and 7 or for the derivative's shorter schedule.
     - minor
     - A section on the derivative's ports.
     - ``six_unserved`` and ``six_strobe``.
   * - E4
     - The table did not name D1 to D5.
     - minor
     - This section.
     -
   * - E5
     - The plan gave about 9,400 idle cycles a symbol, which holds only at an offset of 0 (9,415 down to 8,392 over the offsets).
     - minor
     - The plan gives the range and bases the clock power estimate on an offset of 0.
     - Clock power at the workload in the derivative's run record.

Level ECO review
----------------

The plan's section for the per-carrier output level was read against the
requirements, the whole plan and the released block before the patch was
written. That first reading gave F1 to F4. A second reader, given the
requirements and the section, then worked it case by case against the released
specification, interface note, configuration, filter, scheduler and output RTL,
and the kit ECO's configuration and record, and checked the intended
implementation as it then stood (gain register a cycle after the start pulse, one
scaling stage in front of the operands, the read issue one cycle later, the spare
register gone). The two-stage scaling that placed timing later called for was not
given to that reader.
That reading gave N1 to N5 and found nothing serious. It ran nothing, so its
timing and cell figures are estimates. It confirmed that the active bank of a
carrier cannot change between its load and the end of its pass at any offset,
that a level change by tag lands on its own block, and that the delayed read
issue keeps each filter-state write after the last read of its address.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - F1
     - Adders map as ripple chains, about 0.61 ns a bit at ss. A 16x9 product with rounding in the sample registers' cone needs about 17 ns of logic, and the level comes 1.5 to 2.2 mm from the banks through an 8:1 select and a subtraction in the same cycle.
     - serious
     - ``L`` is selected and registered a cycle after the start pulse and ``256 - L`` a cycle later. The scaling takes two register stages, a carry-save tree of nine rows and a constant row, then a Kogge-Stone final add written in the RTL. The read issue starts two cycles later and the saturation and spare registers are gone, so no port timing moves. A first layout of the one-stage scaling the plan first gave missed by 5 ns after repair, which decided the second stage.
     - Timing of the new stage at placement and at sign-off, with the worst paths into the scaled samples and the gain register in the ECO record.
   * - F2
     - Scaling the burst would put a new level on the tails of earlier blocks: a carrier at ``L`` = 255 disabled by a packet with bits 15:8 at 0 sends its tails 48 dB high, and a step cuts two thirds of a block's response at one sample.
     - serious
     - Each block is scaled once where it enters the filter, before tap 0 and the filter-state write, with its own carrier-symbol's level.
     - The level cases, compared with the bit-exact model sample by sample across a level change by tag and across a disable with a level set; the filter unit check with random levels on every pass.
   * - F3
     - Joining the new flops to the released chains by place puts all 128 bank flops on chains 1 and 2.
     - minor
     - Chains 1 to 7 are cut again from the ECO database by the released rule.
     - The chain lengths in the ECO record and the scan shift check on the ECO netlist.
   * - F4
     - The derivative keeps ignoring bits 15:8 while the interface note says both blocks share one packet format.
     - minor
     - The interface note says which block reads bits 15:8. The derivative takes the level at its next build.
     - The interface note's section Output level, and the derivative's cases, which keep bits 15:8 at 0.
   * - N1
     - The released rule orders each chain by columns 60 um wide, walked by y, so the flops that change chain at a cut are interleaved through the boundary columns. A fresh cut changes several hundred links, not only those at the new flops and the cut points, and each new link between flops on different gates needs hold at ff.
     - minor
     - The reader's fix is taken. The released chains 1 to 7 are read from the kit ECO's database as one sequence from west to east, removed flops leave it, each new flop joins it after its nearest flop, and the sequence is cut into seven chains of equal length within one flop, as the released rule cuts. A fresh sort of the ECO database by the released rule changed 5,646 of 6,412 links on a trial patch, since placement and repair have moved flops since the chains were cut. The level ECO changed 439 links. Hold repair in shift mode runs on them.
     - The changed link count in the ECO record, hold at ff in both modes at sign-off, and the scan shift check on the ECO netlist.
   * - N2
     - The plan named no way to turn the patch into cells on the routed database. A fresh synthesis renames every gate of the configuration and the filter, so nothing there could be held in place.
     - minor
     - The changed registers' fan-in cones from the patched synthesis are copied into the kit ECO's database and the dead gates are swept. Registers keep their names, and sign-off's frozen items keep ports, pins, pin order and outline, with no placement item to except.
     - Equivalence of the ECO netlist with the patched RTL, and the ECO record's counts of added, removed, resized and moved cells.
   * - N3
     - A first draft of the patch renamed the filter's saturation register, so 32 unchanged flops would have counted as removed and added.
     - minor
     - The patch as built removes both the saturation register ``filtered[6]`` and the spare stage (``filtered[7]`` with its valid and first bits), as F1 and the plan say. The saturated result keeps the name ``filtered`` on a kept net that feeds the sample registers, and the ECO step takes its logic from the kit ECO's database, so the saturation flops count as removed and their logic is not copied anew. This row first said that the register kept its name, which the patch never did.
     - The ECO step's list of changed registers, in the ECO record.
   * - N4
     - The plan's 1,600 cells are 4.5% of the kit ECO's instances, and the kit ECO's own bound of 5% would leave almost nothing for removed cells, hold buffers and repair.
     - minor
     - The level ECO has its own bound: added and removed cells at most 6% of the kit ECO's placed cells. The synthesized delta is recorded before placement.
     - The goal in the level ECO's sign-off configuration and the ECO record's counts.
   * - N5
     - The level is linear in amplitude, so a step of ``L`` is 0.03 dB at 0 dB, about 1 dB at -30 dB and 6 dB at the last step, and at ``L`` = 255 the rounding to whole LSBs leaves a carrier of a few LSB rms.
     - minor
     - The plan and the interface note state the steps and that the usable depth depends on the carrier's rms and its EVM budget. Finer or deeper control belongs in the up-converter.
     - The plan's section Level ECO: per-carrier output level. No model run measures EVM against ``L``, and that is listed as open.

Derivative with the output level review
---------------------------------------

The plan's section Derivative with the output level was read against the
requirements, the whole plan and the project as built: the level patch, the
derivative's filter-state map, configuration, floorplan scripts, bench and
Makefile. The patch was applied to a scratch copy of the RTL and applied
exactly. That reading gave G1 to G4, before the derivative's new layout was
built.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - G1
     - The derivative's sign-off waited on a byte compare with the 1.2 build, which any netlist with the level fails. Without it nothing compared positions: the configuration had no ``[frozen]`` table and the floorplan check reads pin sides and macro orientation only. Widening the filter's gap from 600 to 660 um would move the filter-state macros 60 um and all 38 ``smp_*`` pins 30 um east with every check passing, and chip integration would get a LEF that no longer matches the abstract it holds.
     - serious
     - The derivative's configuration has a ``[frozen]`` table against the routed DEF that the 1.2 commit builds (ports, pins, pin order, outline), and the pin and macro tables read from its layout must equal the committed ones. The floorplan, pin and grid scripts and their settings are held, and congestion is met by placement and routing settings.
     - Sign-off's frozen check, and the table compare, which refuses a copy with one macro or one pin moved (``tests/released/run_pin_tables.sh``).
   * - G2
     - The derivative's bench holds twelve runs, the most that the sign-off bench takes. Five level runs would make seventeen and fail the design check, and in an extra bench they count for nothing at a release, while the derivative stood one mutant above each bar (27 of 30, 15 of 20). Moving released runs out would drop the count where ``six_reset_cut`` or ``six_release`` is the only catch of a drawn mutant.
     - serious
     - The level scenarios join existing runs as further parts, within the bench's 40 s, and all twelve released runs stay. The main bench's mutant counts are read at the development run, and a survivor in the new logic gets a better test before the release.
     - The design check in CI, and the mutant counts of the development run and the release run.
   * - G3
     - The plan gave 44.4% rising to 45.5%, which needs about 61,000 um2 of new cells, 47 um2 a cell against the derivative's 13.8. The level ECO measured 19,400 um2 added, repair and clock cells included, 0.35 points of the derivative's core.
     - minor
     - The plan gives about 44.8%, from the level ECO's measured area.
     - The utilization that the floorplan check measures on the new layout.
   * - G4
     - ``make released`` compared the frozen block, the kit ECO and the derivative with their release builds, but not the level ECO. A change to its scripts, its reuse list or the patch made while the derivative takes the level would change its routed DEF with every check passing.
     - minor
     - The release record compares the sha256 of every routed DEF of the release run with that of its development run.
     - The release record.

Hand-off on the sign-off extraction review
------------------------------------------

The plan's section Hand-off on the sign-off extraction was read against the
requirements, the whole plan and the project as built: the finish, extraction,
kit ECO and level ECO stages, the released-layout scripts, the own checks, the
Makefile and the records of the flow's timing against sign-off. Nothing was run
for the reading. It gave H1 to H8, before the layout work.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - H1
     - A first draft compared the level ECO with the 1.3 layout's abstract and the kit ECO's new views with its 1.1 views, both built by ``scripts/build_released.sh``. That script runs make in its clone with the design, the thread count and the files named, and an ECO's hand-off files are targets only with the hand-off variables set, so ``build/vanderhoof_txm_eco2/handoff/vanderhoof_txm.lef`` has no rule there. The compare would fail and stop the level ECO's sign-off and the release.
     - serious
     - The level ECO's abstract is held by its frozen table against the kit ECO's DEF, the ECO check and its LEF against the kit ECO's built in the same checkout. The changes of the views against 1.4 are measured once against a build of the 1.4 commit's hand-off, outside the release run, and recorded with the command that made them.
     - The level ECO's sign-off frozen check, the ECO check and the LEF compare in the release run, and the table of view changes in the integration notes.
   * - H2
     - The 6% bound was counted three ways. The ECO check counted added, removed, resized and moved cells (2,064 of 35,214, 5.86%), while the flow's count step and the sign-off goal counted added and removed only (5.79%). The trim and a hold repair on a new extraction add cells, and with 1,930 added, 170 removed and 24 resized the count step and the goal would pass (5.96%) and the ECO check fail (6.03%), but only inside the level ECO's sign-off, after the whole rebuild.
     - serious
     - One count of added, removed and resized cells, at most 6%, in the flow's count step, the ECO check and the sign-off goal. The count step runs after the trim and the routed repair, before the finish, and stops the build over the bound. The routed hold margin, set to cover the router extraction's optimism for hold, is set again for the extraction that sign-off reads.
     - The count step in the level ECO's build, the ECO check and the sign-off goal in the release run, and the record's counts of trim and repair cells.
   * - H3
     - A trim by delay cells alone cannot bring the late register in. The new leaves are driven by clkbuf_16, the largest clock buffer, and no kept clock cell may change, so delay cells can only make a leaf later. ``u_filter.pass_gain[5]``, 0.049 ns after the latest kept register, stays outside the kept range that way, and with the early leaves trimmed the spread is about 0.405 ns.
     - minor
     - An early new leaf takes delay cells at its own driver, and a late new register joins an earlier leaf of its own branch with room, by the clock step's rule. The target is the clock arrival check's 0.5 ns at every corner on sign-off's parasitics.
     - The clock arrival check on the level ECO's OpenRCX parasitics at every corner.
   * - H4
     - The plan said that the level ECO's LEF is the kit ECO's. The antenna figures of ``scan_en`` and ``scan_in[2]`` to ``scan_in[6]`` differ between the two, since the ECO changed the first flops of the chains.
     - minor
     - The plan says that the level ECO's LEF differs from the kit ECO's only in antenna figures.
     - The LEF compare in the release run.
   * - H5
     - The plan listed the scan shift check among the checks that read the new extraction, but it simulates the netlist with the cell models only.
     - minor
     - The plan names the clock arrival check and the timing view check as the own checks that read the extraction.
     - None needed.
   * - H6
     - The kit ECO's report step extracted inside the router's session, so its record would print setup at ss of +0.134 ns for a layout whose hand-off and sign-off read +0.508 ns.
     - minor
     - The finish and report steps of every block extract with OpenRCX.
     - The flow-against-sign-off table, strict on all four blocks.
   * - H7
     - The ECOs' make environment does not set the rules folder, and for the eight-carrier design make exports the installed kit's, so reusing the finish's OpenRCX step as it stood would extract both ECOs without the 10% of wire capacitance.
     - minor
     - Each block's extraction takes its kit's rules explicitly.
     - The flow-against-sign-off table, strict at 50 ps on all four blocks, which already refuses a layout with another corner's parasitics.
   * - H8
     - Review row G4 added a byte compare of the level ECO's routed DEF with the 1.3 build. The new layout cannot match it, and nothing would take its place after this release.
     - minor
     - Each release record compares the sha256 of every routed DEF of the release run with that of its development run. Release 1.6 lays every design out again from the mended RTL, so no layout of it can match the 1.5 build.
     - The release record.

Flush and coefficient window review
-----------------------------------

The changed sections of the plan (Resets, Minimum reset length, Clocks and
modes, Coefficients) and of the interface note (Stream handshake, Resets at the
stream, Output timing) were read with the RTL, the constraints and a routed
layout of the frozen block by a reader who had no part in the change. The
reader worked resets of either domain alone, together and nested at their
minimum length across the phases of the other clock, a coder reset at each
point of a packet's transfer, the first transfer after each release, coefficient
headers around loads of every kind, scan and the constraints of the new
register, and ran short simulations on scratch copies. No serious fault was
found, and the rows below were fixed in the documents alone.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - P1
     - The plan said a header read while a load is decided is judged on the state that the load leaves. A load that ends a carrier's last tail slot while the set is not valid leaves every carrier idle, but a header read in the three cycles after the decision still sees the tail and is dropped.
     - minor
     - The plan gives the rule as built: such a header is accepted only if every carrier is idle both before the load and after it. The interface's window allows either outcome there.
     - The coefficient window unit check (idle, enabling and tail decisions).
   * - P2
     - The window of either outcome counted from the word's take on ``cin``. A coefficient header taken behind a settings header that waits for its pending bank is parsed only after the load that ends the wait, thousands of cycles after its take.
     - minor
     - The window counts from the later of the take on ``cin`` and the end of any wait at a header ahead of the word.
     - The interface note, Output timing.
   * - P3
     - The reset table said a coder reset keeps the coefficients, while a coder reset that cuts an accepted coefficient packet leaves the set not valid.
     - minor
     - The table names that case.
     - ``reset_coder`` and the stream check's coefficient packets cut by coder resets.
   * - P4
     - The plan said every flip-flop that holds state clears with its own domain's reset. The first stage of the core domain's flush synchronizer is cleared only by the coder reset.
     - minor
     - The plan names the exception. The stage holds 1 from the first core edge of a core reset, so no state survives it.
     - The four-state reset check.

