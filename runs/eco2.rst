Level ECO
=========

The per-carrier output level (plan and specification, Level ECO: per-carrier
output level) was taken by a functional ECO on the kit ECO's routed database
(``build/vanderhoof_txm_eco/final.odb``) with ``make eco2``, into
``build/vanderhoof_txm_eco2/``. The figures below come from the development run
of the flow of commit 58eb708 (whose clock step gives new branch buffers delay
cells of their own), at eight threads, and from the sign-off run on that layout
with ``--record``. The release 1.3 run rebuilt it (runs, Release 1.3).

Patch
-----

``eco/level.patch`` applies to a copy of ``rtl/`` and the filter's unit checks.
The patched RTL and the unpatched RTL are both synthesized on the updated kit,
and ``scripts/eco_cones.py`` compares the cone of every register of the two
netlists, by structure and, where the structure differs, by function.

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - registers whose cone changed (issue counter and flag, operand register of
       tap 0, sample registers)
     - 75
   * - new registers (level banks, select, level, gain, delays, scaling stages)
     - 266
   * - removed registers (saturation and spare registers, spare stage's control)
     - 68
   * - gates copied from the patched netlist
     - 1,407
   * - nets taken from the database (the saturated result, eco/level_reuse.txt)
     - 32
   * - cells added and removed by the patch step
     - 1,673 and 137

The new gates were placed at the centre of the cells they connect to, the new
flops legalized there, and the new gates spread by the placer with every other
cell locked. Their distance from the query point after legalization is 44 um on
average and 615 um at most. Both proofs of ``make eco2-patch-equivalence``
passed on the patched database: its netlist against the patched synthesis,
register by register (3 s), and that netlist against the patched RTL (7 s).

What the placed timing decided
------------------------------

.. list-table::
   :header-rows: 1

   * - layout tried
     - what it showed
     - change
   * - one scaling stage, select and subtraction of ``256 - L`` on one cycle
     - setup -17.6 ns on the gain at ss before repair and -5.0 ns on the scaling
       after repair; synthesis had turned the written Kogge-Stone add into a
       ripple of adder cells
     - the level registered a cycle before the gain, two scaling stages, the
       saturation register taken out, the adder's levels kept as nets
   * - new cells left at their query points
     - global-route overflow of 2,390 tracks by the filter (152% at
       3,450, 552 um), 27 shorts left after detailed routing
     - the new gates spread to a density of 0.6 with a site either side
       (overflow of the new nets 132)
   * - scan_out moved with the first buffer after the old last flop
     - the scan step's netlist failed the proof (23 points, SRAM addresses among
       them), since repair had shared that buffer with functional loads
     - only a buffer that serves the port alone is moved
   * - constant carry bits taken from a tie's buffer tree
     - 0.67 ns of slew at ``u_work_ram1`` addr1[7], whose pin buffer took them
     - carry bits 5 to 0 are not registered, constants come from a tie's own net
   * - new flops spread with the gates and put on far leaves
     - clock-pin slew up to 451 ps at tt, 1.04 ns of core_clk skew at ss
     - new flops legalized at their query points, leaves within 60 um, new
       leaves of 16 pins at most on new branch buffers
   * - new branch buffers on the output of the delay cell above the filter
       gate's branch, and existing leaves taking any number of new flops
     - the own clock arrival check failed at ss: 4.066 to 4.645 ns, 0.579 ns
       against 0.5 (the flow of commit 49102d9, in the first release 1.3 run); the
       second load on each weak delay cell made every register below it 0.14 ns
       later, and a leaf grown from 14 to 33 pins 0.23 ns later than in the kit
       ECO. Leaves of up to 41 pins, branch buffers of three leaves and a branch
       buffer above the delay cell had each read worse
     - a delay cell of the same kind for each such branch buffer, both beside the
       delay cell that they copy, and at most 4 new flops on an existing leaf:
       3.997 to 4.460 ns (0.463 ns); a branch buffer at the centre of its
       leaves, 300 um from its delay cell, had given a spread of 0.83 ns on
       placement estimates

Scan and clock
--------------

The released chains 1 to 7 were read from the kit ECO's database as one
sequence, the 68 removed flops left it, each new flop joined it after its
nearest flop, and the sequence was cut into seven chains of 944 or 945 flops.
440 scan links changed. Chain 0 (279 coder_clk flops) is unchanged. The scan
shift check shifted 2,179 bits through every chain of the final netlist intact.

19 new flops joined existing leaves of their own branch, at most 4 on one
leaf. The rest took 65 new clkbuf_16 cells, leaves and branch buffers, on the
bank gates' trees and the filter gate's copies. Under three of the filter
gate's copies a delay cell drives the branch buffer; there each new branch
buffer took its own delay cell of the same kind (clkdlybuf4s25_2) on that
cell's input, so 68 clock cells were added in all. No leaf drives more than the
tree's 33 clock pins.

Repair and routing
------------------

.. list-table::
   :header-rows: 1

   * - step
     - what it did
   * - repair before routing (func, estimates on changed nets only)
     - 94 buffers for slew and capacitance on new nets, 1 hold buffer, 126 cells
       changed
   * - hold in shift mode
     - none needed
   * - detailed route
     - 72 markers left, all the SRAM ring joins of the kit ECO, which the
       ring-join check measures clear; no antenna fault
   * - repair on extracted wires (hold margin 0.10 ns at ff)
     - 8 buffers, 27 hold buffers, 50 cells changed, routed again
   * - counts against the kit ECO
     - 35,205 cells; 1,871 added, 169 removed (5.79%, bound 6%), 24 resized
       (8 of them moved), 0 kept cells moved

Timing
------

Before and after, on the flow's own extraction with the updated kit's rules
(``make eco2`` reports 0_base and final), in ns:

.. list-table::
   :header-rows: 1

   * - mode and check
     - kit ECO
     - level ECO
   * - func setup at ss
     - +0.134
     - +0.118 (``decision_carrier`` to ``active_clip_threshold``)
   * - func hold at ff
     - +0.105
     - +0.099
   * - shift setup at ss
     - +6.465
     - +6.274
   * - shift hold at ff
     - +0.105
     - +0.099

Sign-off's own timing of the same layout passes at every corner and in both
modes: setup +0.507 ns at ss and hold +0.063 ns at ff (README, targets table). The flow's extraction reads
the kit ECO 0.37 ns worse than sign-off does. The worst paths through the new
logic at ss on the flow's extraction: into the scaled samples +6.36 ns, into the
gain +4.96 ns, into the level banks +4.98 ns; the closest hold of the new logic
at ff is +0.33 ns.

Clock arrival
-------------

The own clock arrival check passes at every corner. At ss, core_clk arrives at
its 6,631 registers between 3.997 and 4.460 ns, 0.463 ns apart against the
check's limit of 0.5 ns (tt 0.278 ns, ff 0.182 ns); the kit ECO had 4.034 to
4.364 ns. The earliest registers are new flops of the filter's scaling under a
new branch buffer with five leaves; the latest are limiter registers, which sit
0.16 ns later than in the kit ECO on this extraction, every stage of their
unchanged subtree a little slower. Every SRAM's capture registers lie within
0.30 ns of its clock pin. Sign-off reads a core_clk skew of 0.520 ns, a
port-register skew of 0.201 ns and a clock-pin slew of 130.8 ps at tt.

The layout of the first release 1.3 run (the flow of commit 49102d9) missed
the check at ss, 4.066 to 4.645 ns: its new branch buffers shared the output of
the delay cell above the filter gate's branches, and one existing leaf had
taken 19 new flops. The table above gives the change.

Checks on the final layout
--------------------------

From ``make signoff-eco2`` on the development layout:

* Sign-off: SIGNOFF PASS, 30 passed (``--record``, so the record check had
  nothing to judge); mutants 27 of 30 and 17 of 20, coverage 99.6% of lines and
  99.0% of branches; DRC with density clean.
* ``make eco2-equivalence``: the ECO netlist against the patched synthesis
  (register by register, clock-gate copies allowed to stand for their gate, 2 s)
  and the patched synthesis against the patched RTL (5 s), both exit 0.
* ``make eco2-netlist-bench``: all eighteen eight-carrier and level cases pass
  four-state on the final netlist (39 s).
* The ECO check against the kit ECO's DEF passes: 1,871 cells added, 169
  removed, 24 resized, none kept moved (5.86% of 35,214, limit 6%); no banned
  cell; macros, pins, pin order, outline and grid unchanged. The banned-cell
  check passes on the patched synthesis and the final netlist.
* The hand-off abstract equals the kit ECO's but for the antenna figures of
  ``scan_en`` and ``scan_in[2]`` to ``scan_in[6]``, whose loads changed. Every
  timing view agrees with the block within 10 ps at every corner in both modes.
* The scan shift, four-state reset, ring-join and clock arrival checks pass,
  each refusing its bad input.

.. image:: ../doc/images/vanderhoof_txm_eco2_changes.png
   :width: 100%

The picture (``scripts/eco_picture.py``) marks the cells that the level ECO added
in red and those it removed in blue, over the kit ECO's cells in grey: the level
banks by the configuration in the west, the scaling and the level select by the
filter, and the removed output stages by the filter's south end.
