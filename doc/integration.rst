Vanderhoof-TXM integration notes
================================

Vanderhoof-TXM is one flat sky130hd block that lies in the chip between the
channel coder to the north and the up-converter to the south. The chip places it
as a hard macro from the hand-off views listed at the end. Unless a section says
otherwise, the figures come from the frozen layout of the development runs of
release 1.6 (runs, New layouts from the mended RTL). The ECO layout has the same
outline, pins, macros, grid and scan chains.

Every layout of release 1.6 is new, with new cells, wires, parasitics and views,
while the abstract that chip integration holds stays as it was. That is the
abstract of release 1.1 for the eight-carrier block, the kit ECO and the level
ECO, and that of release 1.2 for the derivative. Sign-off's frozen check
compares the ports, pins, pin order and outline of the frozen block and of the
derivative with the routed DEF that the release commit builds, and the pin and
macro tables below, read again from each of those layouts, must equal the
committed ones. The kit ECO is held to the frozen layout and the level ECO to
the kit ECO by the same frozen check and by the ECO check of macros, pins,
outline and grid.

Outline and layers
------------------

The die is 5,570 x 1,114 um, with the core about 5 um inside it on every side
(5,559.56 x 1,101.6 um). The block routes on met1 to met4, and its abstract
closes those four layers over the whole outline apart from the pins. Met5 over
the block belongs to the chip.

Metal density
-------------

The block holds no metal fill. Its rows are filled with decap and fill cells,
and every metal shape in its GDS is wiring, supply or the cells' and SRAMs' own
layout. The sign-off runs the kit's density rules with the rest of the DRC
deck. They bound the pattern density over the whole outline at 60% on li1 and
met1 to met4 and at 76% on met5, and all four layouts pass them without fill:

.. list-table::
   :header-rows: 1

   * - layer
     - ``vanderhoof_txm``
     - ECO
     - level ECO
     - ``vanderhoof_txm6``
   * - li1
     - 55.3%
     - 55.3%
     - 55.2%
     - 56.0%
   * - met1
     - 21.2%
     - 21.2%
     - 21.4%
     - 21.4%
   * - met2
     - 9.9%
     - 10.0%
     - 10.0%
     - 10.1%
   * - met3
     - 5.8%
     - 5.7%
     - 5.9%
     - 5.9%
   * - met4
     - 9.2%
     - 9.2%
     - 9.3%
     - 9.8%
   * - met5
     - 0%
     - 0%
     - 0%
     - 0%

The figures are the deck's own (one minus the figure that its log prints for
each layer), from the development runs of release 1.6 (runs, New layouts from
the mended RTL). The highest layer is li1, 4.0 points under its bound on the
derivative, and all of it lies in the cells and the SRAMs, since the router uses
met1 to met4 only. The deck checks no lower bound and no density in windows, so
a chip rule of either kind is not covered here.

The abstract closes met1 to met4 over the whole outline, so a fill tool that
works from the LEF puts nothing on those layers inside the block, and met3 stays
at about 6% there. Met5 is empty and open. A chip that needs a minimum density
on met1 to met4 in every window must work from the block's GDS or take the
block out of that rule's area. Met5 fill and straps over the block are the
chip's.

Macros
------

The nine SRAMs stand in two rows along the long edges, about 40 um from the
edge. The origin is the lower left corner of the placed outline, and the
orientation is given in DEF terms (N is the macro as drawn, FS the same mirrored
about the x axis). The table below is generated from the layout's DEF by
``make doc-tables``.

.. include:: generated/macro_table.rst

Pins
----

Every pin stands on the edge that faces the block it talks to, in a fixed
order that the floorplan script writes, and is placed FIXED so that no later
step or ECO moves it.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pitch
     - order along the edge
   * - north
     - met2
     - 1.84 um
     - west to east: ``cin_valid``, ``cin_data[0]`` to ``cin_data[31]``, ``cin_ready``
   * - west
     - met3
     - 2.72 um
     - north to south: ``core_clk``, ``coder_clk``; ``core_rst_n``,
       ``coder_rst_n``; ``sym_strobe``; ``scan_en``, ``test_mode``,
       ``scan_in[0]`` to ``scan_in[7]``, ``scan_out[0]`` to ``scan_out[7]``
   * - south
     - met2
     - 1.84 um
     - west to east: ``smp_valid``, ``smp_first``, ``smp_underrun``,
       ``smp_carrier[0]`` to ``[2]``, ``smp_i[0]`` to ``[15]``, ``smp_q[0]``
       to ``[15]``

The pitch is four routing tracks of the layer, and every pin centre lies on a
track. A pin has the least width of its layer and the length that gives the
least area: 0.14 x 0.49 um on met2 and 0.8 x 0.3 um on met3, from the die edge
inwards. On the west edge the four groups (clocks, resets, strobe, scan) are
separated by one empty place. Each edge's row of pins is centred on a stretch
that the floorplan keeps for it:

* north, x = 60 to 440 um, over the gap west of the slot-grid macros where the
  input FIFO and the parser sit
* south, x = 2,845 to 3,445 um, over the output gap east of the coefficient
  macro
* west, y = 483.1 to 633.76 um, the band between the macro rows, 20 um clear of
  each

The chip reaches each pin from outside the outline on the pin's own layer. The
pin table below is generated from the layout's DEF by ``make doc-tables``. The
order counts from the west on the north and south edges and from the north on
the west edge, and the position is the centre of the pin shape.

.. include:: generated/pin_table.rst

Supplies and IR drop
--------------------

The supplies are ``vccd1`` and ``vssd1``. Met1 rails run under the rows, and
met4 straps 1.6 um wide run from south to north over them, 27.14 um apart for
each net and 13.57 um from one net to the other. The first ``vssd1`` strap is
centred at x = 18.63 um and the first ``vccd1`` strap at x = 32.2 um. The straps
stop just short of each SRAM, and the SRAM rings join them on met3 inside the
block. The met4 straps are the block's supply pins in the abstract.

The chip must run met5 straps of both nets across the block at a pitch of
180 um, the first at y = 90 um, with a via stack to every met4 strap of the same
net that they cross. Sign-off computes the block's static IR drop with its feed
points at exactly those crossings. The drops of block and chip add, and of the
specification's 3% per rail the block's share is 0.4% per rail, so the chip must
keep its own drop down to met5 within the 2.6% that is left. The development
runs of release 1.6 read the following drops on the worse rail (the level ECO's
from the release run, on the same layout):

.. list-table::
   :header-rows: 1

   * - design
     - static IR drop
   * - ``vanderhoof_txm``
     - 0.394% (7.08 mV)
   * - kit ECO
     - 0.394% (7.09 mV)
   * - level ECO
     - 0.394% (7.09 mV)
   * - ``vanderhoof_txm6``
     - 0.356% (6.41 mV)

The figures rest on the specified SRAM powers, so they are estimates.

Clocks
------

``core_clk`` (79.2 MHz, 12.626 ns) and ``coder_clk`` (50 MHz, 20 ns) are
asynchronous, and both run at 25 MHz (40 ns) in scan shift. ``coder_clk`` runs at
50 MHz or slower and may stop between transfers, but both clocks run while either
reset is low, and each reset lasts at least three cycles of the slower clock. Each has its own
tree inside the block. The port budgets count from the mean clock arrival at
the block's registers, so the chip should balance its own tree against the mean
insertion delay below.

The insertion delay runs from the clock pin to the register clock pins. The
table gives the late arrival as the clock arrival check
(``scripts/check_clock_arrival.tcl``) reads it in the development runs of
release 1.6, with the 5% derate and a buf_4 driving the clock pin, over 6,433
clock pins of ``core_clk`` and 279 of ``coder_clk``. Each SRAM clock pin lies
within 0.28 ns of the registers that capture its read data (0.27 ns in the ECO).
The sign-off command's own mean for ``core_clk`` at ss, on its own extraction,
is 3.73 ns. The timing views carry the tree's delay as a function of the slew at
the pin.

.. list-table:: Clock insertion delay in ns (development runs of release 1.6, frozen design)
   :header-rows: 1

   * - corner
     - ``core_clk`` min
     - ``core_clk`` mean
     - ``core_clk`` max
     - ``coder_clk`` min
     - ``coder_clk`` mean
     - ``coder_clk`` max
   * - ss_100C_1v60
     - 3.776
     - 3.916
     - 4.122
     - 1.444
     - 1.449
     - 1.454
   * - tt_025C_1v80
     - 2.048
     - 2.175
     - 2.290
     - 0.825
     - 0.828
     - 0.832
   * - ff_n40C_1v95
     - 1.328
     - 1.420
     - 1.477
     - 0.558
     - 0.561
     - 0.564

The ECO keeps the structure, with its drive-1 clock buffers swapped, and the
10% of wire capacitance makes it slower. Its clock arrival check reads a mean of
4.086 ns for ``core_clk`` and 1.501 ns for ``coder_clk`` at ss, 2.271 and 0.858
ns at tt, and 1.478 and 0.580 ns at ff, so the chip balances against the figures
of the design that it takes.

``core_clk`` is distributed by a structure of the block's own, shown here with
the other nets hidden (plan, Clock structure):

.. image:: images/vanderhoof_txm_clock.png
   :width: 100%

A clkbuf_16 beside the pin drives a run along the centre band (558 um up) to a
hub at the middle of the strip. Four spine drivers there each drive a lead to a
quarter of the strip, and every unit gate has a copy on the band in each group
of its loads, on the same enable and test enable as the RTL's gate, with the
tree builder's local tree below it. The SRAM clock pins and the ungated
registers have buffers of their own on the band, and delay cells even the roots
out. The insertion is set by the run, a spine and a gate ahead of every local
tree, about 4.0 ns at ss by the estimate in the plan, against 5.3 ns for the
tree builder's own tree of release 1.0. ``coder_clk`` drives only the FIFO's
279 flops near the west edge, has no gate and keeps the tree builder's tree.
A lower ``core_clk`` figure would need the clock to enter at the middle of the
strip, a pin on the north or south edge and so a change of the chip's plan.

Port budgets
------------

An input delay is the time that the chip may take from the clock edge at the
block's registers to the pin, the sender's clock-to-output and wire included.
An output delay is the time after the pin that the receiver needs, wire and
setup included. Every minimum delay is 0 ns, so no input may change before the
clock edge reaches the block's registers and no receiver may need an output
held past that edge.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - clock
     - budget in ``func`` (ns)
     - budget in ``shift`` (ns)
   * - ``cin_valid``, ``cin_data``
     - in
     - ``coder_clk``
     - 8.0
     - 8.0
   * - ``cin_ready``
     - out
     - ``coder_clk``
     - 8.0
     - 8.0
   * - ``sym_strobe``
     - in
     - ``core_clk``
     - 5.0
     - 5.0
   * - ``smp_*``
     - out
     - ``core_clk``
     - 5.7
     - 5.7
   * - ``scan_in[0]``, ``scan_out[0]``
     - in, out
     - ``coder_clk``
     - not used
     - 10.0
   * - ``scan_in[1]`` to ``[7]``, ``scan_out[1]`` to ``[7]``
     - in, out
     - ``core_clk``
     - not used
     - 10.0
   * - ``scan_en``
     - in
     - both
     - held at 0
     - 10.0 against each clock
   * - ``test_mode``
     - in
     - none
     - held at 0
     - held at 1

Sign-off times the block with a buf_4 driving each input and 20 fF on each
output. The timing views carry the real pin loads and output drives, so the
chip times its own side of every port with them.

Resets
------

``core_rst_n`` and ``coder_rst_n`` are active low. Each is asserted
asynchronously and released through a two-flop synchronizer in its own domain,
so the chip may drive it from any clock. Each reset must be held low for at
least three cycles of the slower clock of the mode: 60 ns in ``func`` with
``coder_clk`` at 50 MHz, and 120 ns in ``shift`` (Vanderhoof-TXM plan and
specification, section Minimum reset length). ``cin_ready`` is 0 while either
reset is active, and a strobe is taken from the third ``core_clk`` edge after
``core_rst_n`` rises, and ``sym_strobe`` must not be 1 at both the second and the
third edge.

With ``test_mode`` at 1 the reset pins drive the clear inputs of the flops
directly, past the synchronizers. The block holds those paths to 20 ns, half the
shift period, and the tester must change a reset only on the shift clock.

Scan
----

Full scan has eight chains. Shift runs at 25 MHz on both clocks with
``scan_en`` and ``test_mode`` at 1, and both are held at 0 in functional
operation.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - input
     - output
     - flops
   * - 0
     - ``coder_clk``
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 279
   * - 1 to 7
     - ``core_clk``
     - ``scan_in[1]`` to ``scan_in[7]``
     - ``scan_out[1]`` to ``scan_out[7]``
     - 916 or 917 each

The chains are stitched by placement, so their lengths are read again from each
layout.

What the chip provides
----------------------

* Met5 straps of both supplies at a pitch of 180 um from y = 90 um, with a via
  stack to every met4 strap of the same net that they cross, and a drop of at
  most 2.6% per rail down to met5.
* Clock trees balanced against the mean insertion delay of each clock at each
  corner.
* Resets held low for at least three cycles of the slower clock of the mode (see
  Resets).
* ``scan_en`` and ``test_mode`` held at 0 outside test.
* No wiring of its own on met1 to met4 inside the outline. Pins are reached from
  outside on their own layers.
* Metal fill over the block where the chip needs it (see Metal density).

Duties of the neighbours
------------------------

* The channel coder gives each grid packet the symbol count of the symbol that
  will play it and the burst type that fits the symbol's place in the slot, and
  counts symbols from 0 after each core reset.
* Coefficients are loaded while every carrier is disabled and its tails have
  been sent. A coefficient packet that arrives while a carrier is busy is
  dropped, and no carrier is processed until a complete set has been written.
* The up-converter buffers each burst of 144 samples, since a carrier's 345.6
  kS/s is met on average over the symbol.

Hand-off views
--------------

``make handoff`` writes the views of a finished layout into its ``handoff``
folder and checks that each file holds something, that the abstract has both
supply pins and closes met1 to met4, and that it leaves met5 open. None of the
views is committed.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``vanderhoof_txm.gds``
     - layout with the cells and SRAMs merged in, pin shapes on the drawing and
       pin datatypes
   * - ``vanderhoof_txm.lef``
     - abstract with the signal pins and their antenna areas, the met4 straps as
       supply pins, and met1 to met4 closed
   * - ``vanderhoof_txm.v``
     - netlist without supplies, fill and decap cells left out
   * - ``vanderhoof_txm_pg.v``
     - netlist with supplies, decap cells kept for LVS, plain fill left out
   * - ``vanderhoof_txm_CORNER.lib``
     - timing view for each of ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
   * - ``vanderhoof_txm_CORNER.spef``
     - parasitics for each corner, from the extraction rules of that corner
   * - ``vanderhoof_txm_func.sdc``, ``vanderhoof_txm_shift.sdc``
     - constraints of each mode as they stand behind the clock tree

Each timing view is written in a session of its own, with only its corner's
Liberty loaded, and from the functional constraints without port drivers, since
a driving cell would count into every arc of the view. The SRAMs have a typical
view only, so the figures of paths through them are estimates at every corner.
The mode constraints name their reference registers by pin, so they need no
helper script, and their driving cells name no library, so that they serve any
corner.

The same rules serve an ECO layout, whose Liberty comes from the derived kit:
``make handoff HANDOFF_BUILD=build/vanderhoof_txm_eco HANDOFF_LIB_DIR=build/kit``.
HANDOFF_CORNERS sets the list of corners. ``make doc-tables DOC_TABLE_DEF=DEF``
writes the pin and macro tables above from another DEF than the final one.

Each view is held to the block's own timing by ``scripts/check_timing_views.tcl``
(``make check-timing-views``), which ``make signoff`` and ``make release`` run
on all four layouts. At each corner the routed netlist with its parasitics and
a wrapper holding one instance of the view are timed under the constraints of
``func`` and of ``shift``, and the worst setup and hold slack are compared port
by port. Both modes read the same view, which is written from the functional
constraints. ``func`` compares the functional ports and the resets, and
``shift`` compares the functional ports and the scan ports under the shift
budgets. A port fails where the two differ by more than 20 ps, however long its
path. The check refuses three altered views: the typical view with the arc of
``smp_valid`` made 100 ps later, the slow view with that arc 30 ps later (within
2% of its path of 5.3 to 6.0 ns), and the fast view with the arc of
``scan_out[3]`` 100 ps later, which only ``shift`` compares. In the wrapper each
port budget counts from the clock edge plus the flat layout's reference-register
arrival, since the view's clock-to-output arcs already hold the launch insertion
and its setup and hold arcs have the capture insertion taken off.

The view's setup and hold arcs already hold the 5% derates, and its
clock-to-output arcs hold none, so the chip should derate the block's instance
by ``-cell_delay`` as it does its own cells and add no ``-cell_check`` derate on
it. Without the derates the outputs read up to 0.48 ns better at ss. The resets
are compared on their recovery arcs with clock latency counted. A view cannot
carry the 20 ns ``-ignore_clock_latency`` bound on the reset pins, and under that
bound it reads the reset slack 0.43 to 1.77 ns higher than the block, so the
chip should time the block's reset pins by the view's recovery arcs. In the
development runs of release 1.6 no port differed by more than 16 ps in either
mode on any of the four layouts (the level ECO's ``scan_out[5]`` in ``shift`` at
ss):

.. list-table:: Largest difference, view minus flat, in ns
   :header-rows: 1

   * - design
     - ss setup
     - ss hold
     - tt setup
     - tt hold
     - ff setup
     - ff hold
   * - ``vanderhoof_txm``
     - -0.011
     - +0.004
     - -0.006
     - -0.003
     - -0.003
     - -0.001
   * - ECO
     - -0.011
     - -0.006
     - -0.010
     - -0.003
     - -0.004
     - -0.002
   * - level ECO
     - -0.016
     - +0.005
     - -0.009
     - -0.004
     - -0.006
     - +0.002
   * - ``vanderhoof_txm6``
     - -0.010
     - -0.004
     - -0.006
     - -0.002
     - -0.003
     - +0.001

The check compares only the worst path of each port and side, so an error on
another edge of the same port can hide within the margin. Pulse-width and
minimum-period arcs are not compared. ``scan_en`` and ``test_mode`` are held by
case analysis in both modes, and the view holds no arc for either, so the
change of ``scan_en`` between shift and capture is not compared. In ``shift``
the resets are left out. With ``test_mode`` at 1 the reset pins reach every
clear pin past the synchronizers, but the view holds only the reset arcs to the
synchronizers. Under the 20 ns bound the view reads the reset slack in
``shift`` 0.81 to 9.10 ns higher than the block (the check on the layouts of
release 1.6), so the chip should not time the reset pins in ``shift`` from the
view. The block holds them to that bound in its own sign-off.

Since release 1.5 (tag v1.5, runs, Release 1.5) every block's parasitics and
timing views come from OpenRCX on the routed DEF, with the block's own rules at
each corner, as sign-off extracts. The flow's timing on those parasitics reads
within 1 ps of sign-off's at every corner in both modes on every layout
(``make timing-correlation``).

Every view of release 1.6 is new with its layout, and replaces the one that
release 1.5 shipped for the same design. Their changes against the views of
release 1.5 were not measured, so a chip that timed the block from the 1.5 views
must time it again from these.

Level ECO
---------

``vanderhoof_txm_eco2`` is the kit ECO's layout with the per-carrier output
level taken in by a functional ECO (plan and specification, Level ECO:
per-carrier output level). Its function changes: bits 15:8 of carrier settings
word 1 set each carrier's attenuation, which the other blocks ignore. Its LEF
macro, GDS cell, netlist module and timing library keep the name
``vanderhoof_txm``, so it replaces the kit ECO's views one for one and cannot
stand on one chip beside it.

Everything above holds for it as for the kit ECO, except where this section
says otherwise. The outline, macros, pins,
pin order, supply grid and abstract are unchanged, which ``make signoff-eco2``
shows by the ECO check against the kit ECO's DEF and by comparing the two
abstracts. Ports, port budgets, clocks, modes and resets are the eight-carrier
block's, and the output timing is too: ``smp_first`` comes at the same edge from
the same sample registers. The new logic stands by the configuration banks and
by the filter, on the existing gated clocks of the banks and of the filter.

The timing views are new, since the new logic and its repair moved the paths
inside the block. Every port's view agrees with flat timing within 16 ps at every
corner in both modes (``scan_out[5]``, shift, ss). A buffer stands beside each
scan input pin of chains 1 to 7, since most of those chains start in mid-strip.

The scan chains keep their ports: chain 0 is unchanged, and chains 1 to 7 keep
the kit ECO's order with the new flops beside their nearest neighbours, cut
again into seven chains of 944 or 945 flops, so a test program must take the new
chain contents from this netlist. All eight shift intact in the scan shift
check.

The level ECO is built on the kit ECO's layout of release 1.6, with a clock trim
after detailed routing, so its layout, netlist, SPEF and timing views are new.
The abstract stays the kit ECO's: macros, pins, pin order, outline and grid are
unchanged, and the LEF differs from the kit ECO's only in antenna figures (262
antenna lines in the release run's compare). The figures come from the
development runs of release 1.6 (runs, New layouts from the mended RTL):

.. list-table::
   :header-rows: 1

   * - figure
     - kit ECO
     - level ECO
   * - setup at ss, hold at ff
     - +0.598 ns, +0.107 ns
     - +0.616 ns, +0.072 ns
   * - ``core_clk`` mean insertion at ss (sign-off)
     - 3.89 ns
     - 3.91 ns
   * - ``core_clk`` insertion at ss, earliest to latest register (own check)
     - 3.91 to 4.30 ns
     - 3.95 to 4.30 ns
   * - clock skew (sign-off)
     - 0.353 ns
     - 0.334 ns
   * - port-register skew, clock-pin slew at tt
     - 0.155 ns, 122.3 ps
     - 0.136 ns, 133.9 ps
   * - power at the workload, of it clock
     - 59.65 mW, 5.88 mW
     - 59.93 mW, 5.91 mW
   * - static IR drop
     - 0.394%
     - 0.394%

The spread over all registers, 0.351 ns at ss, stays within the clock arrival
check's 0.5 ns at every corner on the parasitics that sign-off reads. The port
budgets count from the mean arrival, and the port registers' own skew is
0.136 ns.

Six-carrier derivative
----------------------

``vanderhoof_txm6`` is a block of its own for six carriers, and everything above
holds for it except what this section gives. Its LEF macro, GDS cell, netlist
module and timing library are named ``vanderhoof_txm6``, so both blocks can
stand on one chip. Ports, widths, clocks, modes, port budgets, resets, pin edges,
pin layers and pin order are the eight-carrier block's. It is built on the
updated kit, so its netlist holds none of the banned cells and its timing views
and parasitics come from the derived Liberty and extraction rules.

From release 1.4 its function changes: it reads the output level from bits 15:8
of carrier settings word 1 on carriers 0 to 5, as ``vanderhoof_txm_eco2`` does
(interface note, Output level). The abstract is that of release 1.2. Sign-off's
frozen check holds the outline, pins and pin order to the routed DEF of the 1.2
commit, and the macro and pin tables below, read again from the layout, must
equal the committed ones. The cells, wires, netlist, parasitics and timing views
of release 1.6 are new and replace those of release 1.5. Its parasitics are
OpenRCX's, as sign-off extracts them. Its figures come from the development runs
of release 1.6 (runs, New layouts from the mended RTL).

The die is 5,310 x 1,061 um, with the core at 5,299.66 x 1,049.92 um. The eight
SRAMs stand in the two rows as follows, and the pins on the three edges as the
second table gives. Both tables are generated from the derivative's DEF by
``make doc-tables DESIGN=vanderhoof_txm6``.

.. include:: generated/vanderhoof_txm6_macro_table.rst

.. include:: generated/vanderhoof_txm6_pin_table.rst

The grid is the eight-carrier block's: met4 straps 27.14 um apart for each net,
the first ``vccd1`` strap at x = 32.2 um, and the chip's met5 straps at a pitch
of 180 um from y = 90 um as above. Its static IR drop, fed at those crossings,
is given under Supplies and IR drop.

.. list-table:: Clock insertion delay of the derivative in ns (own clock arrival check)
   :header-rows: 1

   * - corner
     - ``core_clk`` min
     - ``core_clk`` mean
     - ``core_clk`` max
     - ``coder_clk`` min
     - ``coder_clk`` mean
     - ``coder_clk`` max
   * - ss_100C_1v60
     - 3.986
     - 4.236
     - 4.414
     - 1.246
     - 1.252
     - 1.258
   * - tt_025C_1v80
     - 2.137
     - 2.341
     - 2.478
     - 0.713
     - 0.717
     - 0.722
   * - ff_n40C_1v95
     - 1.391
     - 1.522
     - 1.615
     - 0.487
     - 0.490
     - 0.493

The sign-off command's own mean for ``core_clk`` at ss is 4.034 ns, over 6,664
clock pins. Port-register skew is 0.211 ns. Scan chain 0 holds the 279
``coder_clk`` flops and chains 1 to 7 hold 909 or 910 ``core_clk`` flops each.

The derivative's views come from ``make handoff DESIGN=vanderhoof_txm6`` into
``build/vanderhoof_txm6/handoff``, with the same files and rules as above under
its own name.

