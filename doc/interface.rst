Vanderhoof-TXM interface
========================

This note gives what is seen at the ports of ``vanderhoof_txm`` and of its
six-carrier derivative ``vanderhoof_txm6``, which has the same ports. The packet
format, the numeric processing and the schedule are in the plan and
specification (Vanderhoof-TXM plan and specification, sections Stream format,
Grid mapping, Processing of one carrier-symbol and Schedule), and together the
two are enough to verify the block from its ports.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - west
     - 79.2 MHz core clock
   * - ``coder_clk``
     - in
     - 1
     -
     - west
     - 50 MHz clock of the input stream, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``coder_rst_n``
     - in
     - 1
     - async
     - west
     - coder reset, active low
   * - ``cin_valid``
     - in
     - 1
     - ``coder_clk``
     - north
     - stream word offered
   * - ``cin_data``
     - in
     - 32
     - ``coder_clk``
     - north
     - stream word
   * - ``cin_ready``
     - out
     - 1
     - ``coder_clk``
     - north
     - stream word taken when ``cin_valid`` and ``cin_ready`` are both 1 at a rising edge
   * - ``sym_strobe``
     - in
     - 1
     - ``core_clk``
     - west
     - symbol strobe, a rising level starts a schedule
   * - ``smp_valid``
     - out
     - 1
     - ``core_clk``
     - south
     - output sample valid
   * - ``smp_first``
     - out
     - 1
     - ``core_clk``
     - south
     - first sample of a burst
   * - ``smp_underrun``
     - out
     - 1
     - ``core_clk``
     - south
     - burst made without its grid
   * - ``smp_carrier``
     - out
     - 3
     - ``core_clk``
     - south
     - carrier of the burst
   * - ``smp_i``, ``smp_q``
     - out
     - 16 each
     - ``core_clk``
     - south
     - sample, two's complement
   * - ``scan_en``
     - in
     - 1
     -
     - west
     - scan shift enable, 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     -
     - west
     - bypasses the reset synchronizers, 0 in ``func``
   * - ``scan_in``
     - in
     - 8
     -
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - west
     - scan chain outputs, 0 in the RTL and stitched in the layout

All outputs come from registers. In ``func`` the inputs ``scan_en``,
``test_mode`` and ``scan_in`` are held at 0.

Stream handshake
----------------

A word is transferred at a rising edge of ``coder_clk`` where ``cin_valid`` and
``cin_ready`` are both 1. The coder keeps ``cin_valid`` and ``cin_data`` until
the word is taken, except during a core reset, when it may withdraw the word. ``cin_ready`` is 0 while either reset or either flush is
active, while the FIFO is full, and so for as long as the stream waits at a
header (a grid for a full ring, or carrier settings whose pending bank holds
another tag). Once the block is out of reset and nothing waits, the FIFO empties
faster than the coder can fill it, so ``cin_ready`` stays 1.

Resets at the stream
--------------------

Either reset clears ``cin_ready`` as soon as it falls, without a ``coder_clk``
edge. ``coder_rst_n`` clears the flops of its reset synchronizer and
``core_rst_n`` those of the coder domain's flush synchronizer, and the output of
either clears the ready register, so both reach ``cin_ready`` through clear pins
alone. Since a word is taken only at a rising edge where ``cin_ready`` is 1, the
word on offer at ``coder_clk`` edge ``k`` has this outcome when ``core_rst_n``
falls near that edge:

.. list-table::
   :header-rows: 1

   * - ``core_rst_n`` falls
     - word on offer at edge ``k``
   * - before edge ``k``
     - not taken. If the coder keeps it on offer, it is the first word taken
       after the release.
   * - after edge ``k``
     - taken at ``k``, and lost when the reset empties the FIFO, with the rest
       of the packet that the reset cuts
   * - so near edge ``k`` that ``cin_ready`` changes within the coder's 8.0 ns
       output budget
     - either of the two

Either outcome at the edge is correct, because each leaves a state that the
stream could have made: the packet of that word is lost whole with the reset,
or taken whole after it.

After ``core_rst_n`` rises, ``cin_ready`` stays 0 until the core side has left
reset and the FIFO's running flag has crossed back to the coder domain. It rises
at the third to fifth ``coder_clk`` edge after the rise (the fourth or fifth at
50 MHz), or one edge later where a synchronizer resolves late, so a word held on
offer through the release is taken at the fourth to seventh edge (the fifth to
seventh at 50 MHz). After ``coder_rst_n`` rises, ``cin_ready`` rises at the fifth
``coder_clk`` edge, or one edge later where a synchronizer resolves late.

A coder reset may lose every packet that had a word among the last nine taken on
``cin`` (the FIFO's eight entries and its output register), and the coder sends
those again.

Registers reached through the stream
------------------------------------

.. list-table::
   :header-rows: 1

   * - register
     - per
     - width
     - written by
     - takes effect
     - after core reset
   * - clip threshold ``T``
     - carrier
     - 16
     - carrier settings word 0
     - load at or after its tag
     - 0
   * - width
     - carrier
     - 2
     - carrier settings word 1
     - load at or after its tag
     - 0 (8 tones)
   * - modulation
     - carrier
     - 2
     - carrier settings word 1
     - load at or after its tag
     - 0 (4-QAM)
   * - reserved tones ``R``
     - carrier
     - 3
     - carrier settings word 1
     - load at or after its tag
     - 0
   * - enable
     - carrier
     - 1
     - carrier settings word 1
     - load at or after its tag
     - 0
   * - attenuation ``L`` (``vanderhoof_txm_eco2`` and ``vanderhoof_txm6``)
     - carrier
     - 8
     - carrier settings word 1, bits 15:8
     - load at or after its tag
     - 0
   * - EVM radius
     - modulation
     - 16
     - global settings words 0 to 2
     - next carrier load
     - 0
   * - output offset ``O``
     - block
     - 10
     - global settings word 3
     - next accepted strobe
     - 0
   * - prototype taps ``h``
     - block
     - 432 x 16
     - coefficient packet
     - next processed slot after the last tap
     - not valid
   * - symbol count ``S``
     - block
     - 6
     - release
     - at once
     - 0

Output timing
-------------

A strobe event accepted at edge ``E`` gives the burst of carrier ``c``, if its
slot is processed, with ``smp_first`` = 1 at edge ``E + 4000 + O + 3888c`` and
the 143 further samples at the following edges. Bursts of consecutive carriers
are 3,888 cycles apart. A grid or settings packet counts for the load of carrier
``c`` if its last word is taken on ``cin`` at least 100 ``core_clk`` cycles
before the load's decision at edge ``E + 96 + O + 3888c``, and does not count if
it is taken after that edge. Between the two either outcome is allowed. The same
window holds for the header and the last word of every packet against each
schedule event that decides its outcome: load decisions, releases, accepted
strobes and the ends of filter passes. It counts from the later of the word's
take on ``cin`` and the end of any wait at a header ahead of it.

A core reset clears every ``smp_*`` output as soon as ``core_rst_n`` falls,
without a ``core_clk`` edge. A burst that the reset cuts keeps the samples given
at the edges before the fall, and none of its later samples is sent. Where the
fall comes so near an edge that the output registers see it within that cycle,
the sample of that edge may or may not be seen.

Output level
------------

From release 1.4 both ``vanderhoof_txm_eco2`` and the derivative
``vanderhoof_txm6`` read bits 15:8 of carrier settings word 1 as the carrier's
attenuation ``L``, with the same arithmetic, reset value and port timing, the
derivative on carriers 0 to 5. The frozen block ``vanderhoof_txm`` and the kit
ECO ``vanderhoof_txm_eco`` ignore those bits, so a coder that sets a level there
gets the full level. The derivative of release 1.2 ignored them too. Bits 30:16
of word 1 are unused in every block.

Every sample of a carrier-symbol's block, on I and on Q, is scaled once by
``(x * (256 - L) + 128) >> 8``, rounded half up, with the ``L`` that the
carrier's load took into its active bank. A burst sums three blocks through the
prototype filter, so after a level change the new level reaches the output over
three bursts, following the filter's response:

* the first burst after the change holds the new block at the new level and the
  two earlier blocks at their own levels,
* the two tail bursts after a disable carry the last two blocks at the levels at
  which they were made, whatever the disabling packet's bits 15:8 hold,
* an underrun burst scales its block of zeros, which stays zero,
* a core reset clears ``L`` to 0 with the rest of the banks, and a carrier sends
  nothing until a settings packet enables it again, at the level that the packet
  carries.

With ``L`` = 0 every sample is the released block's, bit for bit. The output
timing is unchanged: ``smp_first`` = 1 at edge ``E + 4000 + O + 3888c``, from the
same sample registers, under the same output budget.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - grid write and mapper read of one slot-grid word
     - cannot meet: a grid for the symbol being played is dropped once its load is decided, and a position is rewritten only after its release
   * - two grid packets for one carrier and count
     - the later one replaces the earlier
   * - grid packet for a full ring (distance 10 to 31)
     - the stream waits at its header until a release
   * - late grid packet (distance 32 to 63, or 0 after its load)
     - dropped whole
   * - filter-state write and read of one address
     - never in one cycle: each address is written after its last read in the pass
   * - coefficient packet while a carrier is enabled or has tails left
     - dropped whole, the old set stays in use
   * - coefficient write and filter pass
     - cannot meet, since an accepted packet needs every carrier idle
   * - carrier settings packet during its carrier's processing
     - goes to the pending bank; the active bank changes only at a load, so the carrier-symbol in progress keeps its settings
   * - two settings packets for one carrier with one tag
     - the later one replaces the earlier in the pending bank
   * - settings packet whose pending bank holds another tag
     - the stream waits at its header until that bank is taken into use
   * - global settings during a schedule
     - radii apply from the next carrier load, the offset from the next accepted strobe
   * - strobe during a running schedule
     - ignored
   * - missing strobe
     - no schedule, no bursts, ``S`` does not step, the ring fills and the stream waits
   * - reset during a transfer between the clocks
     - the FIFO contents are lost, the packet in progress is dropped whole, and the stream resumes at the next valid header

Six-carrier derivative
----------------------

``vanderhoof_txm6`` serves carriers 0 to 5 with the same ports, packet format
and timing as ``vanderhoof_txm`` (Vanderhoof-TXM plan and specification,
section Derivative: six carriers). What differs at its ports:

.. list-table::
   :header-rows: 1

   * - case
     - eight carriers
     - six carriers
   * - ``smp_carrier``
     - 0 to 7
     - 0 to 5
   * - bursts of one schedule
     - carriers 0 to 7, ``smp_first`` at ``E + 4000 + O + 3888c``
     - carriers 0 to 5, at the same edges
   * - release of ``S``
     - ``E + 31200 + O``
     - ``E + 23424 + O``
   * - end of schedule, after which a strobe event is accepted
     - ``E + 31360 + O``
     - ``E + 23584 + O``
   * - carrier settings packet for carrier 6 or 7
     - written to that carrier's pending bank
     - taken whole with no effect, and never waits at its header
   * - grid packet for carrier 6 or 7
     - played at that carrier's load
     - taken whole under the ring rules and never played
   * - coefficient packet
     - accepted while carriers 0 to 7 are idle
     - accepted while carriers 0 to 5 are idle

