Runs
====

One row per run that reached a stage. Slack is at ss_100C_1v60 with the setup
uncertainty of 0.38 ns and 5% derates (10% on the macros). Before the clock tree
the clocks are ideal and the parasitics are estimated from placement. Figures
that rest on the macros' typical-only views are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - first synthesis, 8 carriers
     - synthesis
     - +0.01 (estimate)
     - 0
     - not timed
     - not routed
     - not run
     - 30,237 cells, 2.61 mm2 with macros
   * - first synthesis, 7 carriers
     - synthesis
     - +0.13 (estimate)
     - 0
     - not timed
     - not routed
     - not run
     - 29,996 cells
   * - first placement
     - detailed placement
     - +0.149
     - 0
     - not timed
     - not routed
     - not run
     - 0.458 mm2 of cells, 44.7% of the core
   * - first whole sign-off
     - GDS, whole sign-off (SIGNOFF OPEN, rtl open)
     - +0.928
     - 0
     - +0.117 at ff
     - 0
     - 0
     - 35,862 placed cells, 0.421 mm2, 45.1% of the core
   * - closing sign-off, frozen design
     - GDS, whole sign-off (SIGNOFF PASS)
     - +1.167
     - 0
     - +0.130 at ff
     - 0
     - 0
     - 35,539 placed cells, 0.425 mm2, 45.2% of the core
   * - closing sign-off, ECO
     - ECO to GDS, whole sign-off (SIGNOFF PASS)
     - +1.108
     - 0
     - +0.134 at ff
     - 0
     - 0
     - 35,540 placed cells, 0.426 mm2, 45.2% of the core
   * - release 1.0, both designs
     - both to GDS, whole sign-off with the release bars (SIGNOFF PASS twice)
     - +1.167, +1.108
     - 0
     - +0.130, +0.134 at ff
     - 0
     - 0
     - as in the closing run

   * - clock structure variants, release 1.1
     - GDS, sign-off clocks and power checks, one layout each
     - see the record
     - 0
     - see the record
     - 0
     - not run
     - 1.0 netlist, then 1.1 netlist
   * - release 1.1 development run, both designs
     - both to GDS, whole sign-off (SIGNOFF PASS twice)
     - +0.587, +0.508
     - 0
     - +0.102, +0.101 at ff
     - 0
     - 0
     - 35,214 cells besides fill and taps, 0.420 mm2, 45.1% of the core
   * - release 1.1, both designs
     - both to GDS, whole sign-off with the release bars (SIGNOFF PASS twice)
     - +0.587, +0.508
     - 0
     - +0.102, +0.101 at ff
     - 0
     - 0
     - as in the development run

   * - release 1.2 derivative development run (``vanderhoof_txm6``)
     - to GDS, whole sign-off with ``--record`` (SIGNOFF PASS)
     - +0.605
     - 0
     - +0.081 at ff
     - 0
     - 0
     - 35,975 placed cells, 0.418 mm2, 44.4% of the core

   * - release 1.2, all three designs
     - to GDS, whole sign-off with the release bars (SIGNOFF PASS three times)
     - +0.587, +0.508, +0.605
     - 0
     - +0.102, +0.101, +0.081 at ff
     - 0
     - 0
     - eight-carrier designs as in release 1.1 (identical netlist and DEFs), the derivative as in its development run

   * - release 1.2.1, all three designs
     - to GDS, whole sign-off with the release bars and the density rules (SIGNOFF PASS three times)
     - +0.587, +0.508, +0.605
     - 0
     - +0.102, +0.101, +0.081 at ff
     - 0
     - 0
     - every layout identical to its release (1.1 for the eight-carrier designs, 1.2 for the derivative)
   * - level ECO, one scaling stage
     - repair before routing
     - -5.0 (after repair; -17.6 before)
     - not read
     - not read
     - not read
     - not routed
     - 1,709 cells added by the patch
   * - level ECO, new cells at their query points
     - detailed route
     - +0.047 (flow's extraction)
     - 0
     - +0.041
     - 2,390 tracks of the new nets
     - 27 shorts and 3 spacing faults beside the 72 ring joins
     - scan_out relink broke the function (netlist proof failed)
   * - level ECO, new flops spread with the gates
     - to GDS, sign-off clocks and electrical
     - +0.170 (flow's extraction)
     - 0
     - +0.051
     - 132 tracks
     - 72 ring joins
     - clock-pin slew 451 ps at tt, clock skew 1.04 ns
   * - level ECO, first release candidate (settings of 49102d9, hold margin 0.10)
     - to GDS, sign-off but the rule decks (28 passed, figures recorded)
     - +0.500
     - 0
     - +0.057 at ff
     - 132 tracks
     - 72 ring joins
     - 1,879 cells added and 169 removed (5.82%); own clock arrival check 0.579 ns at ss
   * - level ECO, new branches with delay cells of their own (flow of 58eb708)
     - to GDS, whole sign-off with ``--record`` (SIGNOFF PASS, 30 passed), own checks
     - +0.507
     - 0
     - +0.063 at ff
     - not read
     - 72 ring joins
     - 1,871 cells added and 169 removed (5.79%); own clock arrival check 0.463 ns at ss, passes
   * - release 1.3, first call (commit 29a9f90)
     - to GDS, whole sign-off with the release bars for three designs (SIGNOFF PASS three times), own checks
     - +0.587, +0.508, +0.500
     - 0
     - +0.102, +0.101, +0.057 at ff
     - 0, 0, not read
     - 0
     - exit 2: the level ECO's own clock arrival check 0.579 ns at ss; the derivative's sign-off left out
   * - release 1.3, all four designs (commit 8570fb5)
     - to GDS, whole sign-off with the release bars and the density rules (SIGNOFF PASS four times), own checks
     - +0.587, +0.508, +0.507, +0.605
     - 0
     - +0.102, +0.101, +0.063, +0.081 at ff
     - 0, 0, not read, 0
     - 0
     - released layouts identical; the level ECO's routed DEF identical to its development run's
   * - derivative with the output level, first layout (flow of release 1.3, patched RTL)
     - to GDS, whole sign-off with ``--record`` (SIGNOFF PASS, 30 passed), mutants
     - +0.942
     - 0
     - +0.045 at ff
     - 0 (96 edges over the adjusted capacity, all with free tracks)
     - 0 (64 ring joins in the router's report)
     - 37,793 placed cells, 44.76% of the core; own clock arrival 0.502 ns at ss on OpenRCX's extraction, over 0.5
   * - flow timing against sign-off, release 1.3 layouts
     - timing only, flow's and sign-off's parasitics in one session each
     - -0.143, -0.374, -0.390, -0.083 (flow minus sign-off)
     - 0
     - +0.035, +0.058, +0.046, +0.004 at ss (flow minus sign-off)
     - not read
     - not run
     - cause: the router's extraction against OpenRCX; the level ECO spreads 0.546 ns at ss on sign-off's parasitics
   * - derivative with the output level (flow of 47cc6bc)
     - to GDS, whole sign-off with ``--record`` (SIGNOFF PASS, 30 passed), own checks
     - +0.971
     - 0
     - +0.068 at ff
     - 0 (113 edges over the adjusted capacity, all with free tracks)
     - 0 (64 ring joins in the router's report)
     - 37,784 placed cells, 0.4373 mm2, 44.75% of the core; own clock arrival 0.471 ns at ss; flow within 2 ps of sign-off
   * - release 1.4, all four designs (commit d3ddcc6)
     - to GDS, whole sign-off with the release bars and the density rules (SIGNOFF PASS four times), own checks
     - +0.587, +0.508, +0.507, +0.971
     - 0
     - +0.102, +0.101, +0.063, +0.068 at ff
     - 0, 0, not read, 0
     - 0
     - released layouts identical; the derivative's abstract equal to 1.2's and its routed DEF its development run's
   * - level ECO on OpenRCX with the clock trim (flow of 9c8fc27)
     - to GDS, whole sign-off with ``--record`` (SIGNOFF PASS, 30 passed), own checks
     - +0.514
     - 0
     - +0.051 at ff
     - not read
     - 72 ring joins
     - 1,862 cells added, 169 removed and 32 resized (5.86%); own clock arrival 0.448 ns at ss on OpenRCX; flow within 1 ps of sign-off
   * - release 1.5, first run (commit 93c9518)
     - to GDS, whole sign-off with the release bars and the density rules (SIGNOFF PASS three times, FAIL once), own checks of three designs
     - +0.587, +0.508, +0.514, +0.971
     - 0
     - +0.102, +0.101, +0.051, +0.068 at ff
     - 0, 0, not read, 0
     - 0
     - exit 2: the derivative's frozen table started from its own layout; its part run again after the fix (217e7ee) passed
   * - release 1.5, all four designs (commit b936441)
     - to GDS, whole sign-off with the release bars and the density rules (SIGNOFF PASS four times), own checks
     - +0.587, +0.508, +0.514, +0.971
     - 0
     - +0.102, +0.101, +0.051, +0.068 at ff
     - 0, 0, not read, 0
     - 0
     - released layouts identical; the level ECO's routed DEF its development run's; own clock arrival 0.320, 0.367, 0.448 and 0.471 ns at ss
   * - mended RTL, frozen block, first build at 6 threads (not signed off)
     - GDS
     - +0.519 (flow)
     - 0
     - +0.103 at ff (flow)
     - 0
     - not run
     - layout of another thread count than the release's, replaced
   * - mended RTL, frozen block (flow of 244c83f, RTL of e3fbdd2)
     - GDS, whole sign-off with ``--record`` (SIGNOFF FAIL on mutants alone, 29 passed), own checks
     - +0.728
     - 0
     - +0.103 at ff
     - 0
     - 0
     - 35,457 placed cells, 45.07% of the core; IR drop 0.394%; mutants 25 of 30, under the bar, before the new bench runs
   * - mended RTL, kit ECO
     - GDS, whole sign-off with ``--record`` (SIGNOFF FAIL on mutants alone, 29 passed), own checks
     - +0.598
     - 0
     - +0.107 at ff
     - not read
     - 0
     - 3,036 cells swapped, 0 added or removed; IR drop 0.394%
   * - mended RTL, level ECO, first patch
     - clock trim (stopped)
     - not reached
     - not reached
     - not reached
     - not read
     - 72 ring joins
     - core_clk 0.528 ns apart at ss after the trim, over 0.5: bank level registers 500 to 900 um from their gates
   * - mended RTL, level ECO, new flops beside their clock (flow of 244c83f)
     - GDS, whole sign-off with ``--record`` (SIGNOFF FAIL on mutants alone, 29 passed), own checks
     - +0.567
     - 0
     - +0.069 at ff
     - not read
     - 72 ring joins
     - 1,815 added, 165 removed, 11 resized (5.62%); trim spread 0.356 ns at ss; timing view check failed in shift (scan_in[5], 31 ps over 20)
   * - mended RTL, level ECO, buffers beside the scan input pins (flow of 6af2fff)
     - GDS, timing view check (passes), scan shift check (chain 2 inverted)
     - +0.546 (flow)
     - 0
     - +0.069 at ff (flow)
     - not read
     - 72 ring joins
     - 1,826 added, 165 removed, 11 resized (5.65%); trim spread 0.350 ns at ss; largest view difference 15 ps
   * - mended RTL, level ECO, scan output link by inverter parity (flow of 954e0c2)
     - GDS, sign-off with ``--record`` over the checks that give the recorded figures, own checks
     - +0.616
     - 0
     - +0.072 at ff
     - not read
     - 72 ring joins
     - 1,824 added, 166 removed, 13 resized (5.65%); all eight chains shift intact; timing view check passes (16 ps)
   * - mended RTL, derivative, first build at 6 threads
     - global route (stopped)
     - not reached
     - not reached
     - not reached
     - not read
     - not run
     - 53 clock roots 0.404 ns apart on global routes, over the flow's 0.30 ns
   * - mended RTL, derivative (8 threads)
     - GDS, whole sign-off with ``--record`` (SIGNOFF PASS, 30 passed), own checks
     - +1.150
     - 0
     - +0.094 at ff
     - 0
     - 0
     - 37,636 placed cells, 44.81% of the core; IR drop 0.356%; roots 0.250 ns apart on global routes
   * - release 1.6, all four designs (commit b047225)
     - to GDS, whole sign-off with the release bars and the density rules (SIGNOFF PASS four times), own checks
     - +0.728, +0.598, +0.616, +1.150
     - 0
     - +0.103, +0.107, +0.072, +0.094 at ff
     - 0, 0, not read, 0
     - 0
     - every routed DEF its development run's; IR drop 0.394%, 0.394%, 0.394% and 0.356% of 0.4%; own clock arrival 0.346, 0.392, 0.351 and 0.428 ns at ss

Records
-------

* First synthesis and the number of carriers
* First placement
* First whole sign-off run (with the report's summary lines beside it)
* Closing sign-off run (with the report's verdict lines beside it)
* Kit-update ECO
* Release 1.0 (with the report's verdict lines beside it)
* Constant register bits of release 1.0, the synthesis report's lines (``constant_registers.txt``)
* Clock structure (release 1.1: variants, estimate, before and after)
* Release 1.1 (with the report's verdict lines beside it)
* Six-carrier derivative (release 1.2: decisions, plan against layout, beside the eight-carrier block)
* Release 1.2 (with the report's verdict lines beside it)
* Release 1.2.1 (with the report's verdict lines and the density deck's lines beside it)
* Level ECO (release 1.3: patch, placement, scan, clock, repair, timing before and after, picture)
* Release 1.3 (with the report's verdict lines and the density deck's lines beside it)
* Flow timing against sign-off (release 1.4: cause, stage table, fix, correlation table)
* Derivative with the output level (release 1.4: what the level added, abstract held, level stage at placement, congestion by the filter, timing against release 1.2, picture)
* Release 1.4 (with the report's verdict lines and the density deck's lines beside it)
* Level ECO on sign-off's extraction (release 1.5: cause of the spread, clock trim, repairs and cells, timing against release 1.3, picture)
* Release 1.5, first run (with the report's verdict lines and the density deck's lines beside it, and the derivative's part run again)
* Release 1.5 (with the report's verdict lines and the density deck's lines beside it)
* New layouts from the mended RTL (release 1.6: frozen block, kit ECO, level ECO clock reach, scan inputs and scan output link, derivative clock roots, mutants)
* Release 1.6 (with the report's verdict lines and the density deck's lines beside it)
