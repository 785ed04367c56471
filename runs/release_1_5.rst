Release 1.5
===========

The release run was one ``make -k -j 3 release`` in a fresh clone of commit
b936441 with an empty ``build/`` and an empty ``HOME``, placed beside the
locked folder so that the lock check compared the project's copies of the
limits and the eight-carrier case files. It rebuilt the four designs, ran for
each the whole sign-off with the release bars and the kit's density rules
(``signoff run signoff/NAME.toml -j 8 --release``), then the hand-off views,
the timing view check, the timing table against sign-off and the project's
other own checks. Before each sign-off, ``make released`` compared the frozen
block and the kit ECO with the build of the release 1.1 commit and the
derivative with the build of the release 1.4 commit, and built the release 1.2
commit's routed DEF for the derivative's frozen table.

This is the second release run of 1.5. The first, on commit 93c9518, stopped at
the derivative's frozen table (runs, Release 1.5, first run); commit 217e7ee
fixed that table, commit 188ea7f the excerpt script and a note in the plan,
and commit b936441 only the records.

The run took 127 minutes (19:44 to 21:51) and ended with exit 0. Tag v1.5 is
set on the commit that recorded it (3164a52). The
verdict lines, the status of every check and the density deck's lines are in
``release_1_5_report.txt``, which ``scripts/release_excerpt.py`` wrote from the
run's log and reports:

* ``vanderhoof_txm``: SIGNOFF PASS, 30 passed (lock and record among them), not
  applicable frozen, rebuilt, levels and faults.
* ``vanderhoof_txm_eco``: SIGNOFF PASS, 31 passed (lock, frozen and record among
  them), not applicable rebuilt, levels and faults.
* ``vanderhoof_txm_eco2``: SIGNOFF PASS, 31 passed (lock, frozen, goals and
  record among them), not applicable rebuilt, levels and faults.
* ``vanderhoof_txm6``: SIGNOFF PASS, 31 passed (lock, frozen and record among
  them), not applicable rebuilt, levels and faults.

``signoff/pending`` is empty. The level ECO's routed DEF is byte for byte that
of its development run (sha256 c4e3d61806af24e0, the flow of commit 9c8fc27)
and of the first release run, and the derivative's that of the release 1.4
build (5f63dd11c5a8af5c); the figures that ``runs/signoff.csv`` holds for both
were found within their bounds by the record check.

Sign-off's figures in this run, with the release bars:

.. list-table::
   :header-rows: 1

   * - design
     - setup at ss
     - hold at ff
     - clock skew
     - power
     - mutants, all and control
   * - ``vanderhoof_txm``
     - +0.587
     - +0.102
     - 0.305
     - 59.86 mW
     - 27 of 30, 17 of 20
   * - ``vanderhoof_txm_eco``
     - +0.508
     - +0.101
     - 0.349
     - 60.45 mW
     - 27 of 30, 17 of 20
   * - ``vanderhoof_txm_eco2``
     - +0.514
     - +0.051
     - 0.427
     - 60.87 mW
     - 26 of 30, 15 of 20
   * - ``vanderhoof_txm6``
     - +0.971
     - +0.068
     - 0.448
     - 51.31 mW
     - 27 of 30, 14 of 20

Times are in ns. The level ECO's mutant counts are those of its own bench,
which binds at a release (bars 26 and 14); the derivative's control count
stands on its bar of 14.

Where the time went
-------------------

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - four layouts, the 1.1, 1.2 and 1.4 builds, moved-cell copies
     - 19:44 to 19:57 (the frozen block's sign-off began at 19:47, beside the
       level ECO's layout)
   * - ``vanderhoof_txm`` sign-off
     - 19:47 to 20:12 (25 min; DRC with the density rules 1,490 s of it)
   * - ``vanderhoof_txm_eco`` sign-off
     - 20:17 to 20:41 (24 min; DRC 1,447 s)
   * - ``vanderhoof_txm_eco2`` sign-off
     - 20:47 to 21:12 (26 min; DRC 1,529 s)
   * - ``vanderhoof_txm6`` sign-off
     - 21:20 to 21:46 (26 min; DRC 1,546 s)

``make`` runs the four sign-offs one after the other. The DRC deck runs beside
the other checks and is the longest of them. The own checks after each
sign-off took 5 to 8 minutes, most of it the level ECO's equivalence proofs and
netlist bench runs and the scan shift and reset simulations. The first release
run took 133 minutes on the same work.

The released layouts
--------------------

``make released`` printed::

    identical vanderhoof_txm synth/vanderhoof_txm.v (375c7eca96d288e6, 4841875 bytes)
    identical vanderhoof_txm final.def (ee12b9622282b7cb, 89792946 bytes)
    compare_released refused a vanderhoof_txm layout with a moved cell:
    identical vanderhoof_txm6 synth/vanderhoof_txm6.v (27138c07d809e82a, 5264617 bytes)
    identical vanderhoof_txm6 final.def (5f63dd11c5a8af5c, 87492582 bytes)
    compare_released refused a vanderhoof_txm6 layout with a moved cell:
    identical vanderhoof_txm_eco final.def (0837ef72318661a5, 89773121 bytes)
    compare_released refused a vanderhoof_txm_eco layout with a moved cell:

The frozen netlist and routed DEF and the kit ECO's routed DEF are those of the
release 1.1 commit (406ac5a), and the derivative's netlist and routed DEF those
of the release 1.4 commit (05a4419), each built in a clone of its own. Sign-off's
frozen check passed its four items on the derivative against the release 1.2
commit's DEF (059f8bb), which this run built. The level ECO's layout is new: its
frozen check against the kit ECO's DEF passed, the ECO check found macros,
pins, pin order, outline and grid unchanged, and its hand-off LEF differs from
the kit ECO's, built in the same run, only in antenna figures::

    abstract: 1622 lines compared besides 568 antenna lines, 0 differ; 255 antenna lines differ, which is allowed

From the next release on its routed DEF is compared with this run's, the build
of the v1.5 commit.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - ``vanderhoof_txm``
     - ``vanderhoof_txm_eco``
     - ``vanderhoof_txm_eco2``
     - ``vanderhoof_txm6``
   * - timing views, every port within 20 ps, func and shift, three corners
     - pass
     - pass
     - pass
     - pass
   * - flow timing against sign-off, rows over 50 ps of 12 (strict)
     - 0
     - 0
     - 0
     - 0
   * - scan shift (chains 1 to 7)
     - pass, 916 to 917 flops
     - pass, 916 to 917 flops
     - pass, 944 to 945 flops
     - pass, 909 to 910 flops
   * - four-state reset
     - pass, 16 of 16
     - pass, 16 of 16
     - pass, 16 of 16
     - pass, 16 of 16
   * - clock arrival, core_clk at ss on OpenRCX
     - pass, 0.320 ns
     - pass, 0.367 ns
     - pass, 0.448 ns
     - pass, 0.471 ns
   * - ring joins
     - 72 markers clear
     - 72 markers clear
     - 72 markers clear
     - 64 markers clear
   * - ECO check
     - not applicable
     - pass, 0 changed besides 2,641 swaps
     - pass, 1,862 added, 169 removed, 32 resized (5.86%), no kept cell moved
     - not applicable
   * - banned cells
     - not applicable
     - not applicable
     - none
     - none
   * - bench runs
     - not run here
     - not run here
     - 18 cases on the final netlist, 0 failed
     - 15 cases in both simulators with the bank check

The level ECO's clock arrival check passes at every corner on sign-off's
extraction: core_clk spreads over 0.448, 0.313 and 0.198 ns at ss, tt and ff,
against its 0.5 ns. Each check refused its bad input: the altered timing views,
the short chain, the unreset output, the late capture register, the marker on
SRAM metal, the kit ECO check's nine cases, the level ECO layout with one kept
cell moved, the level ECO abstract with one macro or one pin moved, the netlist
with a buf_1, the patch step's renamed netlist and uncopied cone, the bank
check's bad input, and for the timing table a layout without sign-off's report
and one with the ff parasitics at ss. The level ECO's final netlist is
equivalent to its patched synthesis and that to the patched RTL (both exit 0,
3 s and 6 s).

Density
-------

The DRC deck ran its 236 rules and the density rules on each layout and found
no marker. Its lines are those of the first release run to the last digit,
since the four layouts are the same:

.. list-table::
   :header-rows: 1

   * - layer
     - ``vanderhoof_txm``
     - ``vanderhoof_txm_eco``
     - ``vanderhoof_txm_eco2``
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

Not done
--------

* The level ECO drew 26 of 30 and 15 of 20 by its own bench, as at its
  development run (bars 26 and 14), and the derivative 14 of 20 control
  mutants, on its bar.
* The view changes against release 1.4 (integration notes, Hand-off views) were
  measured once against a clone of the v1.4 commit, not in this run, and the
  paths that moved against release 1.3 on the level ECO were traced on the
  development build (runs, Level ECO on sign-off's extraction).
* The congestion counts by stretch (``make congestion-by-stretch``) are not part
  of ``make release``; they were run on the development layouts.
