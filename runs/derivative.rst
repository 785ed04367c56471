Six-carrier derivative
======================

Release 1.2 adds ``vanderhoof_txm6``, the block for six carriers with three
filter-state macros, built on the updated kit from synthesis on (plan,
Derivative: six carriers). This record covers its development run: the layout
built by ``make DESIGN=vanderhoof_txm6 gds`` with the flow of commit ac52dd8
and the RTL of dc64bd1, judged by one whole ``signoff run
signoff/vanderhoof_txm6.toml -j 8 --record``. That run gave SIGNOFF PASS with
29 checks passed and wrote the derivative's rows of ``runs/signoff.csv``. The
figures below are from it unless a line names another run. Power and IR drop
rest on the SRAMs' typical-only views and are estimates.

.. image:: ../doc/images/vanderhoof_txm6_routed.png
   :width: 100%

The picture shows the routed derivative without its supply straps: slot grid
and working banks in the north row, the filter-state macros and the coefficient
macro around the output gap in the south row, and the free east end.

What decided the layout
-----------------------

* Outline. The first placement, on a die of 5,290 x 1,058 um, measured 0.4534
  mm2 of cells and taps. With the 1.995 mm2 of the eight macros at 44% that asks
  for a core of 5.564 mm2. A die of 5,310 x 1,062 um stopped the floorplan
  stage: a north macro's top edge fell at a new phase to the rows, and its ring
  join met a rail via at y = 1,018.9 um. At 1,061 um the top edges keep the
  eight-carrier block's phase and every join fits.
* Antennas. The first global route of the derivative took three buf_1 load
  gates from the antenna repair, which the updated kit bans. The derivative
  therefore cures antennas with diodes alone on the global routes (701 diodes)
  and with metal bridges in the router, and the banned-cell check finds no
  banned cell in the synthesized (30,339 cells) or the final netlist (82,241
  cells with fill).
* Equivalence. The placed netlist first ended without a proof (exit 2), with 165
  registers of the reference unpaired and the filter-state write enables paired
  wrongly. The reference now names array bits as synthesis does, and the check
  proves both designs EQUIVALENT (the derivative in about 20 s).
* Second bench. The derivative's configuration first took the eight-carrier
  second bench from the shared settings, so coverage built the eight-carrier
  top without its fourth macro and failed in ``workload`` (design review, row
  E1). With a second bench of its own under the six-carrier define, coverage
  and mutants pass (``signoff run ... --only bench,coverage,mutants``, 99.6% of
  lines, 99.0% of branches, 26 of 30 and 14 of 20 mutants).

Plan against layout
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - measured
   * - synthesized and placed cells
     - about 30,000 and 34,000
     - 30,339 and 35,975
   * - die
     - about 5,290 x 1,058 um, 5.45 to 5.75 mm2 (goal)
     - 5,310 x 1,061 um, 5.634 mm2
   * - utilization
     - 44%
     - 44.4% of the core
   * - ``core_clk`` insertion at ss
     - 4.23 ns on the latest branch
     - mean 4.034 ns (sign-off); 3.903, 4.086 and 4.272 ns min, mean and max
       (own clock arrival check)
   * - clock-pin slew at tt
     - at most 135 ps
     - 127.0 ps
   * - clock power at the workload
     - about 5.7 mW
     - 5.12 mW
   * - throughput
     - 3,888 cycles per carrier-symbol
     - 3,888 (``six_workload``)

The estimate counted the slowest lead and the gate at their eight-carrier
values. The flow's own figures on the global routes put the latest branch at
4.32 ns and the earliest at 4.09 ns (``reports/6_global_route_clock.txt``)::

    clock core_clk: 6219 sinks, insertion 4.092 to 4.320 ns, mean 4.191
      latest branch, 4.320 ns at u_core.coef_write_data\[2\]$_DFFE_PP0P_/CLK
        0.739 clock_run_driver_0 (clkbuf_16)
        1.846 clock_spine_driver_1 (clkbuf_16)
        2.419 u_core.u_config_gate.u_gate_copy3_0 (sdlclkp_4)
        2.635 clock_delay7776 (clkbuf_4)
        3.854 clock_delay5912 (clkdlybuf4s50_2)
        4.314 clkbuf_leaf_1__00518__copy3_0 (clkbuf_16)

The new trim on the global routes found nothing to take out: the roots without
their own delay cells end by 4.141 ns, and the one root more than the 0.10 ns
tolerance over that carries a clkdlybuf4s15 whose removal or swap would land
further away. Applied in a scratch session to the global routes of the
release 1.1 layout, it also took nothing out. There the roots without their
delay cells end by 4.119 ns and the latest root by 4.178 ns, within the
tolerance, so the 0.76 ns on 1.1's latest branch was needed against the
placement's forecast, and what moved that branch later was the second
balance's raised target. The derivative's second balance likewise raised its
target from 4.117 to 4.250 ns and left the 54 roots between 4.112 and 4.317 ns.

Clock skew came to 0.382 ns, against 0.305 ns for the eight-carrier block of
release 1.1, and port-register skew to 0.164 ns.

Beside the eight-carrier block
------------------------------

The eight-carrier column is the frozen design of the release 1.1 run, the
derivative's its development run.

.. list-table::
   :header-rows: 1

   * - figure
     - ``vanderhoof_txm`` (1.1)
     - ``vanderhoof_txm6``
   * - die (um, mm2)
     - 5,570 x 1,114, 6.205
     - 5,310 x 1,061, 5.634
   * - core (mm2)
     - 6.124
     - 5.564
   * - utilization
     - 45.1%
     - 44.4%
   * - macros
     - 9 (2.279 mm2)
     - 8 (1.995 mm2)
   * - kit
     - as installed
     - updated (banned cells dont_use, +10% wire capacitance)
   * - registers
     - 6,694
     - 6,482
   * - synthesized, placed cells
     - 30,314, 35,205
     - 30,339, 35,975
   * - setup at ss (func, shift)
     - +0.587, +6.558 ns
     - +0.605, +4.459 ns
   * - hold at ff
     - +0.102 ns
     - +0.081 ns
   * - ``core_clk`` mean insertion at ss
     - 3.957 ns
     - 4.034 ns
   * - clock skew, port-register skew
     - 0.305, 0.115 ns
     - 0.382, 0.164 ns
   * - clock-pin slew at tt
     - 121.7 ps
     - 127.0 ps
   * - clock power at the workload
     - 6.42 mW
     - 5.12 mW
   * - total power at the workload
     - 59.86 mW
     - 50.68 mW
   * - static IR drop
     - 0.39% (7.1 mV)
     - 0.36% (6.4 mV)
   * - wire length
     - 2.79 m
     - 2.75 m

The derivative has fewer registers but as many synthesized cells, because
synthesis may not use the drive-1 buffers and inverters. The wires are as long
because the strip is shorter but the macros of the south row stand by the
filter, and the east end of the strip stays free (plan, Outline and
floorplan). Hold at ff is closed with dlygate4sd2_1 and sd3_1 and
clkdlybuf4s cells, none of them banned.

Own checks
----------

On the same layout, each with its bad input refused: scan shift through all
eight chains (chain 0 of 279 flops, chains 1 to 7 of 886 or 887, 11 passed), the
four-state reset check on the derivative's RTL and routed netlist (16 passed),
clock arrival (33 passed, every SRAM clock pin within 0.29 ns of its capture
registers against the check's 0.30 ns), the 64 router markers at the SRAM ring joins (each measured
clear of other metal) and the banned-cell check. The scan shift bench drives a
module named ``vanderhoof_txm``, so it reads a copy of the derivative's netlist
with its top renamed.

Not run here: DRC density rules, and any functional ECO on the derivative,
which needs none. The clock's balance at ff is not set by the structure, and
hold is closed by repair as in the eight-carrier block.
