Vanderhoof-TXM integration notes
================================

Vanderhoof-TXM is one flat sky130hd block that lies in the chip between the
channel coder to the north and the up-converter to the south. The chip places it
as a hard macro from the hand-off views listed at the end. Unless a section says
otherwise, the figures come from the frozen layout of the release 1.1 run
(Runs, Release 1.1). The ECO layout has the same outline, pins, macros,
grid and scan chains.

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
     - 21.3%
     - 21.3%
     - 21.4%
     - 21.4%
   * - met2
     - 10.0%
     - 10.0%
     - 10.1%
     - 10.0%
   * - met3
     - 5.8%
     - 5.7%
     - 6.0%
     - 5.9%
   * - met4
     - 9.3%
     - 9.2%
     - 9.4%
     - 9.7%
   * - met5
     - 0%
     - 0%
     - 0%
     - 0%

The figures are the deck's own (one minus the figure that its log prints for
each layer), from the release 1.4 run (Runs, Release 1.4). The highest
layer is li1, 4.0 points under its bound on the derivative, and all of it lies in the cells and the SRAMs, since the
router uses met1 to met4 only. The deck checks no lower bound
and no density in windows, so a chip rule of either kind is not covered here.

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
net that they cross. The block's static IR drop was computed with its feed
points at exactly those crossings and came to 0.39% (7.1 mV) in the release 1.1
run. That figure rests on the specified SRAM powers, so it is an
estimate. The drops of block and chip add, so the chip must keep its own drop
down to met5 within the 2.6% that is left of the 3% per rail.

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
(``scripts/check_clock_arrival.tcl``) reads it in the release 1.1 run, with the
5% derate and a buf_4 driving the clock pin, over 6,433 clock pins of
``core_clk`` and 279 of ``coder_clk``. Each SRAM clock pin lies within 0.21 ns of
the registers that capture its read data (0.23 ns in the ECO). The sign-off command's own mean for
``core_clk`` at ss, on its own extraction, is 3.96 ns. The timing views carry
the tree's delay as a function of the slew at the pin.

.. list-table:: Clock insertion delay in ns (release 1.1 run, frozen design)
   :header-rows: 1

   * - corner
     - ``core_clk`` min
     - ``core_clk`` mean
     - ``core_clk`` max
     - ``coder_clk`` min
     - ``coder_clk`` mean
     - ``coder_clk`` max
   * - ss_100C_1v60
     - 3.911
     - 4.053
     - 4.204
     - 1.349
     - 1.355
     - 1.360
   * - tt_025C_1v80
     - 2.082
     - 2.198
     - 2.290
     - 0.765
     - 0.768
     - 0.772
   * - ff_n40C_1v95
     - 1.355
     - 1.436
     - 1.495
     - 0.516
     - 0.519
     - 0.522

The ECO keeps the structure, with its drive-1 clock buffers swapped, and the
10% of wire capacitance makes it slower. Its clock arrival check reads a mean of
4.219 ns for ``core_clk`` and 1.405 ns for ``coder_clk`` at ss, 2.288 and 0.797
ns at tt, and 1.489 and 0.536 ns at ff, so the chip balances against the figures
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

The block was signed off with a buf_4 driving each input and 20 fF on each
output. The timing views carry the real pin loads and output drives, so the
chip times its own side of every port with them.

Resets
------

``core_rst_n`` and ``coder_rst_n`` are active low. Each is asserted
asynchronously and released through a two-flop synchronizer in its own domain,
so the chip may drive it from any clock. Each reset must be held low for at
least 60 ns in ``func`` and 120 ns in ``shift``, which is three cycles of the
slower clock of the mode (Vanderhoof-TXM plan and specification, section
Minimum reset length). ``cin_ready`` is 0 while either reset is active, and a
strobe is taken from the third ``core_clk`` edge after ``core_rst_n`` rises, and
``sym_strobe`` must not be 1 at both the second and the third edge.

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
* Resets held low for at least 60 ns in ``func`` and 120 ns in ``shift``.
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
on all three layouts. At each corner the routed netlist with its parasitics and
a wrapper holding one instance of the view are timed under the constraints of
``func`` and of ``shift``, and the worst setup and hold slack are compared port
by port. Both modes read the same view, which is written from the functional
constraints. ``func`` compares the functional ports and the resets, and
``shift`` compares the functional ports and the scan ports under the shift
budgets. A port fails where the two differ by more than 20 ps, however long its
path. The check refuses three altered views: the typical view with the arc of
``smp_valid`` made 100 ps later, the slow view with that arc 30 ps later (within
2% of its 5.6 ns path), and the fast view with the arc of ``scan_out[3]`` 100 ps
later, which only ``shift`` compares. In the wrapper each port budget counts
from the clock edge plus the flat layout's reference-register arrival, since the
view's clock-to-output arcs already hold the launch insertion and its setup and
hold arcs have the capture insertion taken off.

The view's setup and hold arcs already hold the 5% derates, and its
clock-to-output arcs hold none, so the chip should derate the block's instance
by ``-cell_delay`` as it does its own cells and add no ``-cell_check`` derate on
it. Without the derates the outputs read up to 0.46 ns better at ss. The resets
are compared on their recovery arcs with clock latency counted. A view cannot
carry the 20 ns ``-ignore_clock_latency`` bound on the reset pins, and under that
bound it reads the reset slack 0.43 to 1.24 ns higher than the block, so the
chip should time the block's reset pins by the view's recovery arcs. In the
release 1.2.1 run no port differed by more than 10 ps on any of the three
layouts:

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
     - -0.007
     - -0.007
     - -0.005
     - -0.006
     - -0.002
     - -0.006
   * - ECO
     - -0.010
     - -0.005
     - -0.005
     - -0.004
     - -0.003
     - -0.006
   * - ``vanderhoof_txm6``
     - -0.009
     - -0.006
     - -0.005
     - -0.002
     - -0.002
     - -0.003

The check compares only the worst path of each port and side, so an error on
another edge of the same port can hide within the margin. Pulse-width and
minimum-period arcs are not compared. ``scan_en`` and ``test_mode`` are held by
case analysis in both modes, and the view holds no arc for either, so the
change of ``scan_en`` between shift and capture is not compared. In ``shift``
the resets are left out. With ``test_mode`` at 1 the reset pins reach every
clear pin past the synchronizers, but the view holds only the reset arcs to the
synchronizers. Under the 20 ns bound the view reads the reset slack in
``shift`` 2.3 to 10.9 ns higher than the block (the check on the release 1.2.1
layouts), so the chip should not time the reset pins in ``shift`` from the
view. The block holds them to that bound in its own sign-off.

From release 1.5 (tag v1.5, runs, Release 1.5) every block's parasitics and
timing views come from OpenRCX on the routed DEF, with the block's own rules at
each corner, as sign-off extracts. The derivative's have come from OpenRCX
since release 1.4 and are unchanged, since its layout is. The frozen block's and the kit ECO's layouts are unchanged, and their
new SPEF and timing views replace those of release 1.1, which release 1.4
still shipped. Up to 1.4 those came from the router's own extraction, which
read setup at ss 0.14 to 0.39 ns below sign-off and hold up to 61 ps above it.
The flow's timing on the new parasitics reads within 1 ps of sign-off's at
every corner in both modes on both layouts (``make timing-correlation``).

The views moved as follows against those of release 1.4, measured once by
``make view-changes VIEW_CHANGES_OLD=DIR/build/vanderhoof_txm/handoff`` (and with
``HANDOFF_BUILD=build/vanderhoof_txm_eco`` for the kit ECO), where ``DIR`` is a
clone of the v1.4 commit (05a4419) built with ``make handoff`` and
``make handoff HANDOFF_BUILD=build/vanderhoof_txm_eco HANDOFF_LIB_DIR=build/kit``.
The index points of each table follow the port's own load and limits and moved
with the extraction on 560 of the 564 arcs, so the new tables are read at the
old points, linear between and beyond them. Each entry is the largest change
over every point of every arc, in ns, with its port. At each table's first
point (least transition and load) the figures are within 2 ps of these. The
second table leaves out the scan ports and ``test_mode``
(``VIEW_CHANGES_SKIP="scan_* test_mode"``).

.. list-table:: Largest change of the timing views against release 1.4, in ns
   :header-rows: 1

   * - block and corner
     - output arrival
     - setup
     - hold
   * - ``vanderhoof_txm``, ss_100C_1v60
     - +0.171 (``scan_out[2]``)
     - -0.324 (``scan_in[5]``)
     - +0.314 (``scan_in[5]``)
   * - ``vanderhoof_txm``, tt_025C_1v80
     - +0.165 (``scan_out[2]``)
     - -0.158 (``scan_in[1]``)
     - +0.164 (``scan_in[1]``)
   * - ``vanderhoof_txm``, ff_n40C_1v95
     - +0.111 (``scan_out[6]``)
     - -0.089 (``scan_in[1]``)
     - +0.093 (``scan_in[1]``)
   * - kit ECO, ss_100C_1v60
     - +0.184 (``smp_i[1]``, early arc)
     - -0.350 (``scan_in[5]``)
     - +0.339 (``scan_in[5]``)
   * - kit ECO, tt_025C_1v80
     - +0.182 (``scan_out[2]``)
     - -0.165 (``scan_in[1]``)
     - +0.172 (``scan_in[1]``)
   * - kit ECO, ff_n40C_1v95
     - +0.120 (``scan_out[6]``)
     - -0.093 (``scan_in[1]``)
     - +0.098 (``scan_in[1]``)

.. list-table:: Largest change of the functional ports' timing views against release 1.4, in ns
   :header-rows: 1

   * - block and corner
     - output arrival
     - setup
     - hold
   * - ``vanderhoof_txm``, ss_100C_1v60
     - +0.162 (``smp_q[11]``, early arc)
     - -0.230 (``sym_strobe``)
     - +0.217 (``sym_strobe``)
   * - ``vanderhoof_txm``, tt_025C_1v80
     - +0.136 (``smp_q[11]``, early arc)
     - -0.129 (``coder_rst_n``)
     - +0.137 (``sym_strobe``)
   * - ``vanderhoof_txm``, ff_n40C_1v95
     - +0.086 (``smp_q[11]``, early arc)
     - -0.074 (``coder_rst_n``)
     - +0.079 (``sym_strobe``)
   * - kit ECO, ss_100C_1v60
     - +0.184 (``smp_i[1]``, early arc)
     - -0.246 (``sym_strobe``)
     - +0.235 (``sym_strobe``)
   * - kit ECO, tt_025C_1v80
     - +0.156 (``smp_i[1]``, early arc)
     - -0.141 (``coder_rst_n``)
     - +0.147 (``sym_strobe``)
   * - kit ECO, ff_n40C_1v95
     - +0.096 (``smp_i[1]``)
     - -0.082 (``coder_rst_n``)
     - +0.085 (``sym_strobe``)

The largest changes are on the scan ports, whose first flops sit far from their
pins. OpenRCX reads the long met3 and met4 clock wires heavier than the router's
extraction did (runs, Flow timing against sign-off), which fits what the
tables show: setup requirements ease and hold requirements grow by about as
much, and clock-to-output arcs grow. A chip that timed the block from the 1.4
views must time it again from these.

Two ports were traced on the frozen block at ss, in flat timing on the same
netlist with the 1.4 build's parasitics and then with these
(``scripts/endpoint_paths.tcl``, the worst path from the port):

* ``scan_in[5]`` in shift mode, into
  ``u_limiter.g_lane[1].u_lane.sideband_stage[6][15]``. From the port to the
  flop the path is 0.218 ns faster (2.192 against 2.410 ns): its four inverters
  drive long wires that OpenRCX reads 5 to 16% lighter (0.047 against
  0.056 pF at the first, 0.236 against 0.262 pF at the third). The flop's clock
  comes 0.099 ns later (3.834 against 3.735 ns), since the clock trunk reads
  heavier (``clock_run_driver_0`` drives 0.514 against 0.491 pF). Less setup
  time at the flop adds 4 ps. Together, 0.321 ns on this path, against the
  view's largest change of 0.324 ns over all its points.
* ``sym_strobe`` in func mode, into the scheduler's clock gate. The port's
  path is 0.114 ns faster, the gate's clock 0.072 ns later and its setup time
  0.019 ns less, 0.205 ns on this path against the view's 0.230 ns; the rest
  lies in arcs that were not traced.

The other ports' changes were not traced one by one.

Level ECO
---------

``vanderhoof_txm_eco2`` is the kit ECO's layout with the per-carrier output
level taken in by a functional ECO (plan and specification, Level ECO:
per-carrier output level). Its function changes: bits 15:8 of carrier settings
word 1 set each carrier's attenuation, which the other blocks ignore. Its LEF
macro, GDS cell, netlist module and timing library keep the name
``vanderhoof_txm``, so it replaces the kit ECO's views one for one and cannot
stand on one chip beside it.

Everything above holds for it as for the kit ECO. The outline, macros, pins,
pin order, supply grid and abstract are unchanged, which ``make signoff-eco2``
shows by the ECO check against the kit ECO's DEF and by comparing the two
abstracts. Ports, port budgets, clocks, modes and resets are the eight-carrier
block's, and the output timing is too: ``smp_first`` comes at the same edge from
the same sample registers. The new logic stands by the configuration banks and
by the filter, on the existing gated clocks of the banks and of the filter.

The timing views are new, since the new logic and its repair moved the paths
inside the block. Every port's view agrees with the block's own flat timing
within 20 ps at every corner in both modes (``make check-timing-views``). The
scan chains keep their ports: chain 0 is unchanged, and chains 1 to 7 keep the
released order with the new flops beside their nearest neighbours, cut again
into seven chains of equal length, so a test program must take the new chain
contents from this netlist.

Release 1.5 builds the level ECO again on sign-off's extraction, with a clock
trim after detailed routing, so its layout, netlist, SPEF and timing views are
new and replace those of release 1.3, which 1.4 still shipped. The abstract
stays the kit ECO's: macros, pins, pin order, outline and grid are unchanged,
and the LEF differs from the kit ECO's only in the antenna figures of
``scan_en`` and ``scan_in[2]`` to ``scan_in[6]``. The chain contents are those
of this netlist (944 or 945 flops on chains 1 to 7). The record (runs, Level ECO
on sign-off's extraction) gives the figures, which come from the development
run that recorded them:

.. list-table::
   :header-rows: 1

   * - figure
     - kit ECO
     - level ECO
   * - setup at ss, hold at ff
     - +0.508 ns, +0.101 ns
     - +0.514 ns, +0.051 ns
   * - ``core_clk`` mean insertion at ss (sign-off)
     - 4.13 ns
     - 4.24 ns
   * - ``core_clk`` insertion at ss, earliest to latest register (own check)
     - 4.09 to 4.46 ns
     - 4.21 to 4.66 ns
   * - clock skew (sign-off)
     - 0.349 ns
     - 0.427 ns
   * - port-register skew, clock-pin slew at tt
     - 0.120 ns, 125.2 ps
     - 0.207 ns, 130.6 ps
   * - power at the workload, of it clock
     - 60.45 mW, 6.64 mW
     - 60.87 mW, 6.72 mW
   * - static IR drop
     - 0.39%
     - 0.39%

The spread over all registers, 0.448 ns at ss, stays within the clock arrival
check's 0.5 ns at every corner on the parasitics that sign-off reads. The port
budgets count from the mean arrival, and the port registers' own skew is
0.207 ns.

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
(interface note, Output level). The abstract is that of release 1.2: outline,
pins, pin order, macro placement and the grid are unchanged, and the LEF differs
from the 1.2 one in antenna figures only. The cells, wires, netlist, parasitics
and timing views are new and must replace those of 1.2. Its parasitics are
OpenRCX's, as sign-off extracts them. Its layout and views are unchanged in
release 1.5, and its figures come from its development run of release 1.4
(Runs, Derivative with the output level).

The die is 5,310 x 1,061 um, with the core at 5,299.66 x 1,049.92 um. The eight
SRAMs stand in the two rows as follows, and the pins on the three edges as the
second table gives. Both tables are generated from the derivative's DEF by
``make doc-tables DESIGN=vanderhoof_txm6``.

.. include:: generated/vanderhoof_txm6_macro_table.rst

.. include:: generated/vanderhoof_txm6_pin_table.rst

The grid is the eight-carrier block's: met4 straps 27.14 um apart for each net,
the first ``vccd1`` strap at x = 32.2 um, and the chip's met5 straps at a pitch
of 180 um from y = 90 um as above. Fed at those crossings, the static IR drop is
0.36% (6.4 mV), an estimate that rests on the specified SRAM powers.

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
     - 3.990
     - 4.222
     - 4.461
     - 1.301
     - 1.309
     - 1.316
   * - tt_025C_1v80
     - 2.135
     - 2.336
     - 2.485
     - 0.745
     - 0.749
     - 0.754
   * - ff_n40C_1v95
     - 1.387
     - 1.517
     - 1.610
     - 0.507
     - 0.511
     - 0.514

The sign-off command's own mean for ``core_clk`` at ss is 4.021 ns, over 6,664
clock pins. Port-register skew is 0.180 ns. Scan chain 0 holds the 279
``coder_clk`` flops and chains 1 to 7 hold 909 or 910 ``core_clk`` flops each.

The derivative's views come from ``make handoff DESIGN=vanderhoof_txm6`` into
``build/vanderhoof_txm6/handoff``, with the same files and rules as above under
its own name.

