New layouts from the mended RTL
===============================

Release 1.6 mends two faults of the RTL that every block carried: a coefficient
packet whose header the core read between a load decision and its answer was
dropped although the decision left every carrier idle, and the coder reset's
flush, which asserts without a clock edge, reached the data and enable logic of
the FIFO's read side and the parser (plan, Coefficients and Resets). Both change
the logic of laid-out designs, so every design was laid out once more: the
frozen block and the derivative from synthesis, the kit ECO and the level ECO
by their own scripts on the new databases.

The runs below are the development runs, each stage at 8 threads (``make gds``,
``make eco``, ``make eco2``, ``make derivative-gds``), then a whole sign-off of
each design with ``--record`` and the project's own checks. The flow is that of
commit 244c83f with the RTL of e3fbdd2, and for the level ECO's last layout that
of 954e0c2. That layout came after the level ECO's whole sign-off, so it had a
sign-off with ``--record`` over the checks that give the recorded figures, and
its whole sign-off is the release run's. The sign-offs of the eight-carrier
designs failed only on the mutant check, which the bench of commit a32337d
answers (Mutants below); the derivative's passed. No layout figure depends on
the bench.

Routed DEFs of these runs, by the first 16 digits of their sha256:

.. list-table::
   :header-rows: 1

   * - design
     - routed DEF
   * - ``vanderhoof_txm``
     - b1f9db292a7f94ae
   * - ``vanderhoof_txm_eco``
     - cd5f7cf85da38a43
   * - ``vanderhoof_txm_eco2``
     - 49fac00d58c193f4 (f94019f0caa78cfc and 6e461e0c0628ba04 for the two layouts before it, below)
   * - ``vanderhoof_txm6``
     - 6c9b31c1fc3567f3

Frozen block
------------

Synthesis of the mended RTL gave 30,337 cells with 6,694 registers (30,314 and
6,694 in release 1.1; the parser lost its own flush register and the core domain
gained the flush register). The floorplan, pin, grid and clock scripts are those
of release 1.1, and the layout reached the GDS with no change to them. Sign-off's
frozen check against the routed DEF of the 1.1 commit passed on ports, pins, pin
order and outline, and the pin and macro tables read from the new layout equal
the committed ones.

.. list-table:: Frozen block, sign-off figures
   :header-rows: 1

   * - figure
     - release 1.1 layout
     - new layout
   * - setup at ss, func
     - +0.587 ns
     - +0.728 ns
   * - hold at ff, func and shift
     - +0.102 ns
     - +0.103 ns
   * - setup at ss, shift
     - +6.56 ns
     - +6.31 ns
   * - clock skew
     - 0.305 ns
     - 0.305 ns
   * - port-register skew
     - 0.115 ns
     - 0.144 ns
   * - power at the workload
     - 59.86 mW
     - 59.08 mW
   * - static IR drop
     - 0.39% (7.1 mV)
     - 0.3935% (7.08 mV)
   * - wire length
     - 2.794 m
     - 2.754 m

The own checks passed: scan shift through all eight chains (279, then 916 or
917 flops), the four-state reset check (16 passed), the clock arrival check
(core_clk 3.776 to 4.122 ns at ss, 0.346 ns of 0.5), the timing view check
(largest difference 9 ps, at ``smp_q[9]``, ss setup), the flow's timing against
sign-off (0 of 12 rows over 50 ps, all within 1 ps), the ring joins (72 markers,
all at least 0.3 um from other metal) and the butterfly loop (7 cycles on 3,584
butterflies). Each refused its bad input. An earlier build of the same RTL at 6
threads gave another layout (setup +0.519 ns at ss in the flow) and was not
signed off, since the release runs at 8.

Kit ECO
-------

The swap step replaced 2,223 inv_1, 29 clkinv_1, 428 clkbuf_1, 335 buf_1 and
21 dlygate4sd1_1, 3,036 cells, of which the legalizer moved 145; the repair on
the extracted wires changed no cell. Setup at ss went from +0.630 ns on the
frozen database under the derived kit to +0.584 ns, hold at ff from +0.105 to
+0.107 ns (flow's reports, both on OpenRCX). Sign-off read setup +0.598 ns, hold
+0.107 ns, clock skew 0.353 ns, power 59.65 mW and IR drop 0.3937% (7.09 mV),
with no banned cell and 0% of the cells added or removed. The ECO check and the
own checks passed as on the frozen block.

Level ECO
---------

The first patch on the new kit ECO database stopped at the clock trim. After
the trim core_clk spread over 0.528 ns at ss on OpenRCX, over its 0.5 ns:

.. code-block:: text

   6_trim ss_100C_1v60: kept registers 4.005 to 4.352 ns, all 4.005 to 4.533 ns, spread 0.528 ns
   clock trim: u_config.bank_active_level[16]$_DFFE_PP0P_, 0.180 ns after the kept registers, finds no earlier leaf
   Error: eco2.tcl, 1121 clock trim: core_clk arrivals spread over 0.528 ns at ss_100C_1v60, over 0.500 ns

The late registers were the level registers of carrier banks 1 to 6
(``pending_level`` and ``bank_active_level``). The patch places a new flop at
the mean of its data neighbours, which here put them around x = 1,500 um, while
their bank gates and the kept registers of the banks stand near x = 2,000 to
2,250 um. Their new leaves hung on branch buffers beside the bank gates 650 to
930 um away. On carrier 2's branch the branch buffer drove 0.256 pF with a slew
of 0.40 ns at ss (0.531 ns across the cell), and its registers came 0.18 ns
after the latest kept register.

The patch now moves a new flop whose query point lies beyond the clock step's
reach (60 um) of every flop that shares its clock to the nearest of those
flops, before the new gates are settled among their neighbours
(``flow/eco2_patch.tcl``, Clock reach). 155 flops moved.

.. list-table:: Level ECO, clock trim and count
   :header-rows: 1

   * - figure
     - first patch
     - flops beside their clock
   * - core_clk after the trim, ss
     - 4.005 to 4.533 ns (0.528)
     - 3.951 to 4.308 ns (0.356)
   * - core_clk after the trim, tt
     - 0.288 ns
     - 0.258 ns
   * - core_clk after the trim, ff
     - 0.178 ns
     - 0.168 ns
   * - leaves delayed by the trim
     - 12
     - 17
   * - cells added, removed, resized
     - stopped before the count
     - 1,815, 165, 11 (5.62% of 35,466, bound 6%)

Sign-off of that layout read setup +0.567 ns at ss, hold +0.069 ns at ff, clock
skew 0.340 ns, clock-pin slew 133.6 ps at tt, power 59.93 mW and IR drop 0.3937%
(7.09 mV), and failed only on the mutant check. Of the own checks, the ECO
check, the abstract compare with the kit ECO, the banned-cell check,
equivalence with the patched synthesis and RTL, scan shift, the four-state
reset check, clock arrival and the ring joins passed, but the timing view check
failed in shift at ss:

.. code-block:: text

   FAIL shift ss_100C_1v60 setup scan_in[5] (setup, u_limiter.g_lane[0].error[14]$_DFF_P_/SCD): flat +25.395 ns, view +25.368 ns, difference -0.027 over 0.020
   FAIL shift ss_100C_1v60 hold scan_in[2] (hold, u_filter.product_carry[2][5]$_DFF_P_/SCD): flat +1.003 ns, view +1.028 ns, difference +0.025 over 0.020
   FAIL shift ss_100C_1v60 hold scan_in[5] (hold, u_limiter.g_lane[0].error[14]$_DFF_P_/SCD): flat +2.039 ns, view +2.070 ns, difference +0.031 over 0.020

The level ECO cuts chains 1 to 7 again, so most of them start in mid-strip,
far from their pins on the west edge. The flat path of ``scan_in[5]`` ran from
the pin through two buf_4 repeaters, each driving about 0.26 pF with slews of
1.10 and 1.14 ns at ss, to a first flop in the limiter. The pin drove the first
repeater's whole wire, and the view, whose arcs are tabled by the pin's slew,
read that stage about 30 ps slower than flat timing. The scan step now puts a
buf_4 beside each scan input pin of chains 1 to 7, and the repair buffers the
wire on from there (commit 6af2fff). The new layout changed 1,826 added, 165
removed and 11 resized cells (5.65%), the trim left core_clk 3.948 to 4.298 ns
at ss (0.350 ns), and the timing view check passed with its largest difference
15 ps (``scan_out[5]``, shift, ss). Both layouts also failed the scan shift check on chain 2, which the first
reading of the level ECO's own checks had missed:

.. code-block:: text

   FAIL chain 2: 0 flops, 1 of 2179 bits came out intact
   FAIL chains 1 to 7 balanced within one flop: 0 to 945

On the kit ECO's layout ``scan_out[2]`` is driven by ``output50`` from the
inverter ``rebuffer4596``, the second cell of an inverter pair whose first cell
also feeds logic. To join the chain's new last flop, the scan step walks back
from the pin through the cells that serve it alone and connects the flop's Q
below the deepest of them. That was the inverter, so the chain came out
inverted. The step now joins below the deepest cell with an even number of
inverters between it and the pin (``flow/eco2.tcl``, ``relink_scan_out``).
The layout built with both changes (flow of 954e0c2) adds 1,824 cells, removes
166 and resizes 13 (5.65% of the kit ECO's cells), leaves core_clk 3.949 to
4.300 ns at ss after the trim (0.351 ns), shifts all eight chains intact (279,
then 944 or 945 flops) and passes the timing view check with its largest
difference 16 ps (``scan_out[5]``, shift, ss). A sign-off run with ``--record``
over the checks that give the recorded figures read setup +0.616 ns at ss, hold
+0.072 ns at ff, clock skew 0.334 ns, clock-pin slew 133.9 ps at tt and power
59.93 mW. Its whole sign-off is the release run's (runs, Release 1.6).

Derivative
----------

The first build, at 6 threads, stopped at global routing on the flow's own
check of the clock roots:

.. code-block:: text

   clock balance on global_routing wires, round 1: target 4.401 ns, 53 roots, 43 delay cells added
   clock roots on global_routing wires: 53 from 4.198 to 4.602 ns
   Error: global_route.tcl, 26 clock roots lie 0.404 ns apart, over 0.30 ns

After the trim of the placement's delay cells, which swapped six of them, three
roots of stretch 2 stood about 0.1 ns after the rest (4.357 to 4.401 ns, against
4.28 ns for most), and the one round of balance raised 43 roots towards them
with the fixed steps of the delay cells. Two and three rounds, tried on the same
database outside the flow, left 4.264 to 4.592 ns and 4.250 to 4.592 ns. The
build at 8 threads, the release's count, placed differently and passed at 61
roots from 4.098 to 4.348 ns (0.250 ns), so the scripts were left as they are.
The balance on global routes stays a weak point (README, Open items).

Mutants
-------

The edits of the RTL drew new mutants, and the bench of release 1.5 caught 25
of 30 over all modules on the eight-carrier block and on the level ECO, under
the bar of 26. Three joined runs answer them in the sign-off benches
(verification plan, Runs): ``coefficient_window``, ``settings_banks`` and
``reset_core_fifo``, each a locked case followed by new parts. With them the own
benches catch 26 of 30 and 17 of 20 on the eight-carrier block, 26 and 16 on the
level ECO and 27 and 14 on the derivative (mutant checks on the sources of
commit a32337d). The parser's abort term and the write pointer synchronizer's
reset stay uncaught: the first was proved to change no output, the second does
not show after a reset of two core edges (verification plan, After the
coefficient window change).
