First placement
===============

The first synthesis (8 carriers, 30,237 cells) was placed on the planned strip
of 5,570 x 1,114 um by ``make detail_place``, with the nine macros in two rows,
scan flops swapped in after the floorplan and eight chains stitched by location
after global placement.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - utilization over the core (cells, taps and macros)
     - 44.7%
   * - utilization outside the macros
     - 11.9%
   * - densest 30 um square
     - 41.6%
   * - scan chains
     - 279 coder_clk flops in chain 0, 906 or 907 core_clk flops in chains 1 to 7
   * - WNS and TNS at ss, ideal clocks
     - +0.149 ns and 0
   * - worst slew at SRAM address and mask pins
     - 0.124 ns (driven by fixed buf_8 cells beside the pins)
   * - equivalence of the placed netlist with the RTL
     - equivalent, with scan_en held at 0
   * - early sign-off on the placed DEF
     - lock, constrained, exceptions, sdc and placement (taps) pass

The first early run failed its exceptions check on two false paths for the scan
enable. Both sign-off modes hold ``scan_en`` by case analysis, so these paths
exist only while the flow repairs with the enable free. The exceptions now
stand only in the flow's own mode, and the early run passes.

In an earlier trial the 192 SRAM pin buffers were left free, and placement put
them in the channel mouths, where the pin slew reached 0.66 ns. They are now
fixed beside their pins.

Not checked at this stage: the clock trees, hold, the fast corner, routing
congestion and IR drop. The worst endpoint is a recovery check from
``test_mode`` through the reset bypass, and the worst setup path lies in a
limiter lane.
