Closing sign-off run
====================

The closing run was one ``make -j 2 signoff`` in a fresh clone of commit
303647e with an empty ``build/``. It rebuilt the frozen design from the RTL to
the GDS and the ECO on its routed database, and signed the frozen design off
with ``signoff run signoff/vanderhoof_txm.toml -j 8 --record``: SIGNOFF PASS.
Its own checks then stopped at the bad-input case of the scan shift check,
whose generator could cut a chain only where ``scan_out`` was an assign, while
the layout with fixed pins drives it from a port buffer. The next own check,
clock arrival, found no SRAM capture register either, because it looked the
registers up by their old names. Both were faults of our own scripts, not of the
design: commits 651a02c and 5f8c413 fixed them (the registers are now found
through the nets). We pulled those two commits into the same clone, ran the
frozen design's remaining own checks, and then ``make -o signoff-frozen
signoff-eco``, which signed off the ECO with ``signoff run
signoff/vanderhoof_txm_eco.toml -j 8 --record`` (SIGNOFF PASS) and ran its
hand-off views, the ECO check and its own checks. Neither commit touches a file
that the layouts or the sign-off runs read, and the frozen DEF of the clone is
byte for byte the one of a build at 85cd48a. The release run repeats all of it
in one ``make release`` (runs, Release 1.0).

The clone stood outside the project's usual folder, so the lock check had no
locked folder to compare and reported N/A. CI and the release run compare it.

Causes and fixes since the first whole run
------------------------------------------

The first whole run left ``rtl`` open with 3 outputs and 318 register next
states different and 133 registers unpaired. Its points list showed three kinds
of difference, and none of them was a real mismatch:

* Registers known by another name. The RTL check reads the RTL with Yosys, and
  after flattening Yosys names a register after the first net in name order that
  it drives, often an outer port net (``smp_carrier`` for
  ``u_filter.u_sample_output.smp_carrier``, ``limited_index0`` for
  ``u_limiter.result_index[0]``). Synthesis kept the inner names.
* Array bits numbered apart. For ``logic [33:3] tap_carry [2]`` Yosys numbers the
  bits of each row from 0 and synthesis from 3, and for ``stage_valid [1:7]``
  the rows were offset by one. Each pair was then compared with its neighbour,
  which gave most of the 318 differences (``stage_valid[1]`` to ``[6]``,
  ``u_filter.accumulated`` and its carries).
* Rows of ``u_mapper.points`` that synthesis joined and Yosys kept apart.

Synthesis now numbers array bits per row (``read_rtl -arrays bits``) and takes
the register names from a list that ``scripts/register_names.py`` writes from
Yosys's own reading of the RTL (``set_register_policy -like``). In a trial on a
floorplan DEF the numbering alone left 24 differences in ``u_mapper.points``,
and with the list the check passed with all 7 items. The list keeps about 100
register bits that the RTL declares but that synthesis would otherwise drop as
constant (6,728 registers against 6,632), which costs about 0.5% of the cells.
No RTL changed, no ``[[retimed]]`` entry is used, and ``signoff/pending`` is
empty.

Also before this run:

* The pins are placed by ``flow/vanderhoof_txm/pins.tcl`` in a fixed order on
  their tracks, four tracks apart, and are FIXED. The tables in the integration
  notes are generated from the final DEF.
* The review cases S4 and S6 and the clock-gate check were added to the bench
  (Vanderhoof-TXM verification plan, section Runs), and the front-end
  clock-gate mutant is now caught.

Verdict
-------

The report's verdict lines are in ``closing_signoff_report.txt``.

* ``vanderhoof_txm``: SIGNOFF PASS, 28 passed, not applicable lock, frozen,
  rebuilt, levels, faults and record.
* ``vanderhoof_txm_eco``: SIGNOFF PASS, 29 passed, not applicable lock, rebuilt,
  levels, faults and record.
* Own checks on both layouts: scan shift through all 8 chains (11 passed each,
  chains of 279 and 7 x 920 flops), four-state reset (16 passed each), clock
  arrival (36 passed each), ring-join markers (72 false each), ECO check (PASS),
  and each bad input refused: short chain, unreset ``smp_valid``, late capture
  register, marker on SRAM metal, and the nine ECO cases.

Worst paths
-----------

The worst setup path at ss in ``func`` runs inside the limiter, from
``u_limiter.g_lane[0].limited_error[16]`` to ``limited_data0[30]``, with
+1.167 ns of slack:

.. list-table::
   :header-rows: 1

   * - stage
     - ns
   * - launch clock through the limiter's gate and its four-level tree
     - 5.48
   * - clock to output of the scan flop
     - 0.74
   * - the error sum: 20 full adders and inverters in a ripple chain
     - 9.19
   * - output select (a22o) into the data pin
     - 0.41
   * - capture clock on the same gate, less 0.38 uncertainty, plus 0.43
       reconvergence credit, less 0.64 setup
     - 4.99 after the edge

The worst hold path at ff in ``func`` is a scan connection, from
``state_port0_enable[2]`` (filter gate) to the scan input of
``u_config.bank_pending_threshold[28]`` (configuration and settings-bank gates),
with +0.130 ns of slack. The data takes 0.22 ns from the launch
clock at 1.76 ns, and the capture clock arrives at 1.98 ns behind two gates,
plus 0.05 ns uncertainty, less 0.06 ns reconvergence credit and 0.12 ns of hold
time.

Margins for the kit update
--------------------------

Review row R11 asks for margin on slew, capacitance and clock slew before the
ECO. From the electrical and clocks checks of this run:

.. list-table::
   :header-rows: 1

   * - figure
     - worst
     - limit
     - share
   * - slew at ss
     - 0.275 ns at ``u_coef_ram.u_macro/wmask0[1]``
     - 1.5 ns
     - 18%
   * - capacitance at ss, by slack to the limit
     - 3.46 fF at ``_40637_/Y``
     - 10.08 fF
     - 34%
   * - capacitance at tt
     - 18.29 fF at ``u_filter_ram1.u_macro/dout1[30]``
     - 27.56 fF
     - 66%
   * - clock-pin slew at tt
     - 129.6 ps at ``u_slot_grid.present[46]``
     - 150 ps
     - 86%

No net is above 90% of its limit and no clock pin above 135 ps, so nothing was
changed for margin.

Router markers at the SRAM ring joins
-------------------------------------

The router's own report keeps 72 met3 markers. Each is where a join from an SRAM
ring to the core straps crosses the abstract's obstruction along the macro's
edge, which it must cross to reach the ring, so moving the joins cannot clear
them. ``scripts/check_ring_joins.py`` measures each marker against the met3 of
the SRAM's own GDS, with the ring of the marker's net left out. The nearest other
metal is 1.66 um from each ``vccd1`` marker (the ``vssd1`` ring outside it) and
4.33 um from each ``vssd1`` marker, against a met3 spacing of 0.3 um, so all 72
are false. The script fails on a marker placed on the SRAM's own metal
(``tests/cases/bad_ring_marker.rpt``), and ``make signoff`` runs both.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - first whole run (commit 98c9ede)
     - closing run (commit 303647e)
   * - verdict
     - SIGNOFF OPEN (28 passed, rtl open)
     - SIGNOFF PASS (28 passed)
   * - setup at ss, func / shift (ns)
     - +0.928 / +4.94
     - +1.167 / +5.180
   * - hold at ff, func and shift (ns)
     - +0.117
     - +0.130
   * - registers, synthesized cells
     - 6,612, 30,237
     - 6,728, 30,543
   * - placed cells, utilization
     - 35,862, 45.1%
     - 35,539, 45.2%
   * - clock skew, port-register skew (ns)
     - 0.163, 0.081
     - 0.254, 0.142
   * - clock slew at tt (ps)
     - 103.5
     - 129.6
   * - IR drop, power (estimates)
     - 0.39%, 60.1 mW
     - 0.39% (7.1 mV), 59.7 mW
   * - DRC, LVS, antennas
     - 0, clean, clean
     - 0, clean, clean
   * - control mutants caught
     - 17 of 20
     - 18 of 20

What was not run or stays weak
------------------------------

* DRC density rules were not run (``note: density was not checked``). The block
  holds no metal fill, and the chip's fill works from the GDS.
* The lock check is N/A in this run, as above.
* The mutant check proved one mutant equivalent in an earlier run of the same
  draw and left it undecided here, so it counts as a survivor (Vanderhoof-TXM
  verification plan, section Mutants that survive).
* The rtl check proves 19,958 of 20,437 compare points, and the other 479 (the
  limiter lanes' squares of magnitude) rest on 64 random runs of 20,000 cycles.
