First whole sign-off run
========================

The placed design was taken through the clock trees, repair at both corners,
global and detailed routing on met1 to met4, antenna repair, fill and the GDS
merge (``make gds``), then through the whole sign-off run (``signoff run
signoff/vanderhoof_txm.toml -j 8 --record``) in both modes at the three corners.

Faults found and fixed
----------------------

The first whole run failed on three faults of the flow:

* The GDS had five mirrored SRAMs in the wrong place. KLayout took the relative
  LEF paths of the DEF from the DEF's own folder and never found the SRAM LEFs,
  so the merge now writes absolute paths and stops if one is missing.
* DRC found five npc.2 markers where and2_0 touched decap fill or buf_1. The
  and2_0 cells are now padded like conb_1, and a fill_1 is put beside each padded
  cell before the decap.
* Six ``cin_data`` ports reached logic without a buffer. Placement now buffers
  the ports.

Before that, the joins from the SRAM rings to the grid gave 123 supply
violations in routing. They are now made with via stacks that the router keeps
clear.

The second run failed gatesim: every netlist run from an all-ones start stopped
at 0 ns on the collision check of our own SRAM models, because the models' input
registers were filled with ones before any clock edge. The models now count only
requests sampled at a rising edge, and all 24 netlist runs pass.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at ss (ns)
     - hold WNS at ff (ns)
     - overflow
   * - detailed placement, ideal clocks
     - +0.364
     - not timed
     - not routed
   * - clock tree
     - +0.599
     - +0.120
     - not routed
   * - global route, after repair
     - +0.841
     - +0.130
     - 0
   * - detailed route, extracted in the flow
     - +0.837
     - +0.101
     - 0
   * - sign-off, func
     - +0.928
     - +0.117
     - 0

TNS is 0 at every stage. In sign-off, hold at ss is +0.420 ns, and in shift the
setup slack at ss is +4.94 ns and the hold slack at ff +0.117 ns. The clocks have
0.163 ns of skew and 5.18 ns of latency on ``core_clk``, 104 ps of clock-pin slew
at typical and 0.081 ns of skew at the port registers. The router's checker and
KLayout's DRC deck find 0 markers, LVS is clean, the antenna check passes with
the SRAM inputs annotated, and the utilization is 45.1% (35,862 placed cells,
0.42 mm2 of cell area). The workload gives 60.1 mW, of which 39.9 mW is the
specified macro power, and a static IR drop of 0.39% (7.1 mV) with the feed
points of the integration notes. These power and IR figures rest on the macros'
typical-only views and the specified macro powers, so they are estimates.

The project's own checks on the final netlist pass: the scan shift through all
eight chains (11 passed, 0 failed, chains of 279 and 906 or 907 flops) and the
four-state reset check (16 passed, 0 failed, RTL and netlist), and the clock
arrival check (36 passed, 0 failed), which reads the arrival at every register
clock pin and SRAM clock pin at the three corners:

.. list-table::
   :header-rows: 1

   * - corner
     - core_clk insertion (ns)
     - core_clk skew (ns)
     - coder_clk insertion (ns)
     - worst SRAM to capture register skew (ns)
   * - ss_100C_1v60
     - 5.210 to 5.420
     - 0.211
     - 1.396 to 1.409
     - 0.134
   * - tt_025C_1v80
     - 2.872 to 2.991
     - 0.119
     - 0.786 to 0.795
     - 0.085
   * - ff_n40C_1v95
     - 1.903 to 2.003
     - 0.099
     - 0.533 to 0.540
     - 0.068

Its limits are ours: 0.5 ns of skew per clock and 0.3 ns between an SRAM's clock
pin and its capture registers. It refuses a netlist in which one capture
register is clocked straight from the clock port. The run ended in
SIGNOFF OPEN with 28 checks passed and rtl open, and its figures are in
``runs/signoff.csv``.

What stays open
---------------

* rtl: 3 of 39 outputs and 318 of 6,612 registers are not paired with the RTL,
  because synthesis names a register that drives a module port (the sample
  output registers, the transform's write registers into the working banks) after
  that port's net, while the RTL reader keeps the register's name. Listing
  those modules as retimed did not help, since random inputs never configure the
  block far enough to move the filter's outputs. The equivalence job proves the
  placed netlist equal to the RTL, and equiv (final against synthesized
  netlist) passes.
* The router's own report keeps 72 met3 markers where the SRAM ring joins cross
  the 0.14 um obstruction margin of the SRAM abstracts. The kit's GDS has no
  metal there, and both the sign-off routing check and DRC pass.
* The tree builder reports 249 ps of skew against its own bound of 100 ps,
  because the strip is long. The sign-off clock checks pass.
* Setup slack at ss is 0.93 ns, above the 0.3 ns kept for the kit update.
* Density rules of the DRC deck were not run.
