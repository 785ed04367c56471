Derivative with the output level
================================

Release 1.4 builds ``vanderhoof_txm6`` again from the level patch's copy of the
RTL (plan, Derivative: six carriers, section Output level), as a new layout
inside the abstract of release 1.2. This record covers its development run: the
layout that ``make DESIGN=vanderhoof_txm6 gds`` builds with the flow of commit
47cc6bc, judged by one whole ``signoff run signoff/vanderhoof_txm6.toml -j 8
--record`` (SIGNOFF PASS, 30 checks passed, 27 minutes), which wrote the
derivative's rows of ``runs/signoff.csv``. Figures are from that run unless a
line names another. The release 1.2 figures are those of its layout in the
release 1.3 run. Power and IR drop rest on the SRAMs' typical-only views and are
estimates.

.. image:: ../doc/images/vanderhoof_txm6_level_routed.png
   :width: 100%

The picture shows the new layout without its supply straps. Macros, pins and
the free east end are those of release 1.2 (runs, Six-carrier derivative).

What the level added
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.4
   * - synthesized cells
     - 30,339
     - 31,662 (+1,323)
   * - registers
     - 6,482
     - 6,648 (+166)
   * - placed cells
     - 35,975
     - 37,784
   * - cell area
     - 0.4179 mm2
     - 0.4373 mm2 (+19,400 um2)
   * - utilization of the core
     - 44.40%
     - 44.75%, against the plan's 44.8%
   * - wire length
     - 2.747 m
     - 2.804 m
   * - power at the workload (clock)
     - 50.68 mW (5.12 mW)
     - 51.31 mW (5.45 mW)

The 166 registers are the level of each carrier in its pending and active bank
(96), the 3-bit select, the 8-bit level, the 9-bit gain, two delay bits, the
two lanes' carry-save pairs (84) and the 32 scaled-sample flops, less the
saturation and spare registers that the patch removes. The cell area rose by
19,380 um2, as the level ECO's measured 19,400 um2 foretold.

Abstract held
-------------

``make released-derivative`` compared the new routed DEF with the one that the
1.2 commit builds in its own clone: 8 macros, 97 pins, 95 signal pins in order on
3 edges, the die and its 1,654 rows, and 117,602 ``vccd1`` and 118,055 ``vssd1``
grid shapes, all unchanged. The hand-off LEF differs from the 1.2 commit's in
608 antenna lines and in none of its other 1,553. Each compare refused its bad
copy (``tests/released/run_bad_abstract.sh``): the filter-state macro
``u_filter_ram0`` 4.6 um east, the pin ``cin_valid`` 0.46 um east in the DEF and
in the LEF. Sign-off's frozen check passed its four items against the same DEF.

Level stage at placement
------------------------

``make level-paths DESIGN=vanderhoof_txm6`` reads the placed database with ideal
clocks and estimated wires:

::

    register                                 stage                            slack_ns
    u_core.level_carrier                     select of the pass's carrier        9.659
    u_core.u_filter.pass_level               level from the carrier's bank       7.773
    u_core.u_filter.pass_gain                gain 256 - L                        4.126
    u_core.u_filter.scale_sum                carry-save sum                      2.508
    u_core.u_filter.scale_carry              carry-save carry                    2.767
    u_core.u_filter.scaled_sample            final add                           7.456
    u_core.u_filter.state0_port0_write_data  operand and filter-state write     10.964

The select and the level stand beside the banks (x of about 960 um), and the
lanes beside the filter's datapath over ``u_filter_ram1`` (x of 3,590 to
3,870 um). The worst path of the stage runs from ``pass_gain[6]``, which the
placer left at x = 1,545 um, through 3.9 ns of buffers to the lanes and then
four full adders (4.6 ns). It meets with 2.5 ns, so we left the gain where it
is. At sign-off the worst setup path at ss runs in the limiter
(``g_lane[1].limited_error[17]`` to ``limited_data1[31]``), as on the kit ECO.

Congestion by the filter
------------------------

The global route leaves every gcell edge with free tracks on both layouts
(``6_global_route.log``)::

    1.2: [INFO GRT-9010] 73 gcell edges exceed the adjusted capacity by 77 tracks; all have free tracks.
    1.4: [INFO GRT-9010] 113 gcell edges exceed the adjusted capacity by 120 tracks; all have free tracks.

By stretch of the strip, from ``reports/6_congestion.rpt``, all in the centre
band (marker centres at y = 438 to 618 um). Each marker is one gcell edge with
its layers summed, so the 63 and 93 markers carry the log's 73 and 113 edges.
The stretches run from the west edge of each south-row SRAM, the coefficient
macro's stretch ending at the output gap. The counts were first made by a
scratch script and are now made by ``scripts/congestion_by_stretch.py``
(``make DESIGN=vanderhoof_txm6 congestion-by-stretch``), run in release 1.5 on
the development layout's report (its DEF byte for byte that of the flow of
47cc6bc) and on the report of the 1.2 commit's build in the development folder;
both columns came out as the scratch script had them.

.. list-table:: congestion markers over the adjusted capacity, and tracks over
   :header-rows: 1

   * - stretch (x, um)
     - over the south row
     - 1.2
     - 1.4
   * - 1,402 to 2,145
     - ``u_filter_ram0``
     - 13 (13)
     - 9 (10)
   * - 2,145 to 2,625
     - ``u_coef_ram``, under ``u_work_ram0``
     - 7 (8)
     - 71 (90)
   * - 2,625 to 3,315
     - output gap, under ``u_work_ram1``
     - 30 (39)
     - 13 (20)
   * - 3,315 to 4,058
     - ``u_filter_ram1`` and the filter's datapath
     - 13 (17)
     - 0 (0)
   * - elsewhere
     -
     - 0
     - 0

The filter's datapath and the level lanes leave no edge over, and the overflow
moved west to the band over the coefficient macro, which the gain's and the
level's wires from the banks cross. The router closed it with the same 64 met3
markers at the SRAM ring joins as in release 1.2, which
``scripts/check_ring_joins.py`` measures clear. We changed no placement or
routing setting for it.

Timing against release 1.2
--------------------------

.. list-table:: Sign-off slack in ns
   :header-rows: 1

   * - mode, corner
     - setup 1.2
     - setup 1.4
     - hold 1.2
     - hold 1.4
   * - func, ss_100C_1v60
     - +0.605
     - +0.971
     - +0.371
     - +0.389
   * - func, tt_025C_1v80
     - +3.816
     - +3.408
     - +0.152
     - +0.147
   * - func, ff_n40C_1v95
     - +4.399
     - +4.124
     - +0.081
     - +0.068
   * - shift, ss_100C_1v60
     - +4.459
     - +4.492
     - +0.371
     - +0.389
   * - shift, tt_025C_1v80
     - +8.446
     - +8.530
     - +0.152
     - +0.147
   * - shift, ff_n40C_1v95
     - +9.169
     - +9.229
     - +0.081
     - +0.068

Setup at ss gains 0.37 ns. The worst path of 1.2, the filter's adder chain from
``high_sum[1][0]`` to ``accumulated[1][18]``, is no longer the worst, and the new
worst lies in the limiter, which the level does not touch. Setup at tt and ff
loses 0.28 to 0.41 ns on a filter-state read (``u_filter_ram0`` port 1 to
``state_port1_read_data[109]``), which has 4.1 ns in hand at ff. Port-register skew
is 0.180 ns (1.2: 0.164), sign-off's clock skew 0.448 ns (0.382), clock-pin
slew 120.5 ps at tt (127.0), mean insertion at ss 4.02 ns (4.03). Throughput
stays 3,888 cycles per carrier-symbol (``six_workload``).

The flow now extracts as sign-off does (runs, Flow timing against sign-off). On
its first layout the core_clk arrivals spread 0.502 ns at ss on that
extraction, over the clock arrival check's 0.5 ns. The balance's tolerance went
from 0.10 to 0.05 ns, and this layout reads:

.. list-table:: Own clock arrival check, core_clk
   :header-rows: 1

   * - corner
     - insertion (ns)
     - spread (ns)
   * - ss_100C_1v60
     - 3.990 to 4.461
     - 0.471
   * - tt_025C_1v80
     - 2.135 to 2.485
     - 0.350
   * - ff_n40C_1v95
     - 1.387 to 1.610
     - 0.223

The flow's final timing agrees with sign-off within 2 ps at every corner in
both modes (``make timing-correlation DESIGN=vanderhoof_txm6``, 0 of 12 rows over
50 ps).

Function
--------

The bench (twelve runs, 29.9 s in the sign-off bench), coverage (99.6% of lines,
99.0% of branches), gate-level runs on the synthesized and final netlists,
equivalence with the synthesized netlist and the RTL check all pass. The
mutant draw caught 27 of 30 over all modules and 14 of 20 in control logic by
the design's own bench (28 of 30 with the extra bench), on the bars of 26 and
14. No survivor lies in the level logic (verification plan, Known weaknesses).
The derivative's earlier run on the first layout drew the same mutants with the
same result.

Not done
--------

* The gain register was not moved nearer the lanes. Its path keeps 2.5 ns at
  placement.
* The control mutants stand on their bar, so a different draw at the release
  may fall under it.
