Release 1.5, first run
=======================

The first release run was one ``make -k -j 3 release`` in a fresh clone of commit
93c9518 with an empty ``build/``, placed beside the locked folder so that the
lock check compared the project's copies of the limits and the eight-carrier
case files. It rebuilt the four designs, ran for each the whole sign-off with
the release bars and the kit's density rules (``signoff run signoff/NAME.toml
-j 8 --release``), then the hand-off views, the timing view check, the timing
table against sign-off and the project's other own checks. Before each
sign-off, ``make released`` compared the frozen block and the kit ECO with the
build of the release 1.1 commit and the derivative with the build of the
release 1.4 commit.

The run took 133 minutes (16:19 to 18:32) and ended with exit 2.
The verdict lines, the status of every check and the density deck's lines are
in ``release_1_5_first_report.txt``, which ``scripts/release_excerpt.py`` wrote from
the run's log and reports:

* ``vanderhoof_txm``: SIGNOFF PASS, 30 passed (lock and record among them), not
  applicable frozen, rebuilt, levels and faults.
* ``vanderhoof_txm_eco``: SIGNOFF PASS, 31 passed (lock, frozen and record among
  them), not applicable rebuilt, levels and faults.
* ``vanderhoof_txm_eco2``: SIGNOFF PASS, 31 passed (lock, frozen, goals and
  record among them), not applicable rebuilt, levels and faults.
* ``vanderhoof_txm6``: SIGNOFF FAIL, 30 passed, failed frozen: "frozen.start
  is the final layout itself".

The derivative's frozen table named the routed DEF of the release 1.4 build as
its start, and the derivative's layout is that DEF byte for byte, which
sign-off's frozen check refuses to compare with itself. The configuration was
wrong, not the check. Commit 217e7ee points the table at the routed DEF of the
release 1.2 commit again, whose abstract chip integration holds, and
``make released-derivative`` builds that commit's DEF beside the 1.4 byte
compare. Since ``make`` stopped the derivative's sign-off recipe at its first
failing line, the derivative's own checks did not run in this run.

So this run did not record release 1.5: the four designs had not passed in one
``make release``, and no tag was set. The release was recorded by a second
release run on commit b936441 (runs, Release 1.5). To show the fix, the derivative's part was
run again in the same clone after taking commit 217e7ee (below); that is not a
release run.

``signoff/pending`` is empty. The level ECO's routed DEF is byte for byte that
of its development run (sha256 c4e3d61806af24e0, the flow of commit 9c8fc27),
and the derivative's that of the release 1.4 build (5f63dd11c5a8af5c); the
figures that ``runs/signoff.csv`` holds for both were found within their
bounds by the record check.

Where the time went
-------------------

The layout tools are fast here: all four layouts, the two release commits'
builds and the moved-cell copies were done six minutes after the start
(16:25). Almost all the rest is the four sign-off runs, which ``make`` runs one
after the other:

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - four layouts, the 1.1 and 1.4 builds, moved-cell copies
     - 16:19 to 16:25
   * - ``vanderhoof_txm`` sign-off
     - 28 min (1,709 s), ending 16:51
   * - ``vanderhoof_txm_eco`` sign-off
     - 29 min (1,726 s), ending 17:25
   * - ``vanderhoof_txm_eco2`` sign-off
     - 28 min (1,685 s), ending 18:00
   * - ``vanderhoof_txm6`` sign-off
     - 24 min (1,445 s), ending 18:32

In each sign-off the DRC deck with the density rules is the last and longest
check; the times above are those that each run printed for it.

The own checks after each sign-off took 5 to 10 minutes, most of it the
level ECO's equivalence proofs and netlist bench runs and the scan shift and
reset simulations.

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
frozen check passed its four items on the derivative against the 1.4 DEF. The
level ECO's layout is new: its frozen check against the kit ECO's DEF passed,
the ECO check found macros, pins, pin order, outline and grid unchanged, and its
hand-off LEF differs from the kit ECO's, built in the same run, only in antenna
figures::

    abstract: 1622 lines compared besides 568 antenna lines, 0 differ; 255 antenna lines differ, which is allowed

From the next release on its routed DEF is compared with this run's.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - ``vanderhoof_txm``
     - ``vanderhoof_txm_eco``
     - ``vanderhoof_txm_eco2``
   * - timing views, every port within 20 ps, func and shift, three corners
     - pass
     - pass
     - pass
   * - flow timing against sign-off, rows over 50 ps of 12 (strict)
     - 0
     - 0
     - 0
   * - scan shift (chains 1 to 7)
     - pass, 916 to 917 flops
     - pass, 916 to 917 flops
     - pass, 944 to 945 flops
   * - four-state reset
     - pass
     - pass
     - pass
   * - clock arrival, core_clk at ss on OpenRCX
     - pass, 0.320 ns
     - pass, 0.367 ns
     - pass, 0.448 ns
   * - ring joins
     - 72 markers clear
     - 72 markers clear
     - 72 markers clear
   * - ECO check
     - not applicable
     - pass, 0 changed besides 2,641 swaps
     - pass, 1,862 added, 169 removed, 32 resized (5.86%), no kept cell moved
   * - banned cells
     - not applicable
     - not applicable
     - none
   * - bench runs
     - not run here
     - not run here
     - 18 cases on the final netlist, 0 failed

Each check refused its bad input: the altered timing views, the short chain,
the unreset output, the late capture register, the marker on SRAM metal, the
kit ECO check's nine cases, the level ECO layout with one kept cell moved, the
level ECO abstract with one macro or one pin moved, the netlist with a buf_1,
the patch step's renamed netlist and uncopied cone, and for the timing table a layout without sign-off's report. The level ECO's final netlist is equivalent to its patched
synthesis and that to the patched RTL (both exit 0).

The clock arrival figures of the frozen block and the kit ECO are new, since
their own checks now read OpenRCX's parasitics (1.4: 0.293 and 0.329 ns on the
router's extraction).

Derivative run again
--------------------

After commit 217e7ee was taken into the same clone, ``make released-derivative``
and ``make DESIGN=vanderhoof_txm6 signoff-block SIGNOFF_FLAGS=--release`` ran
from 18:43 to 19:17 with exit 0. That is the derivative's part of the release
recipe, on layouts that the first run built, not a release run:

* ``make released``: the derivative's netlist and routed DEF identical to the
  1.4 build (27138c07d809e82a, 5f63dd11c5a8af5c), the copy with a moved cell
  refused; the 1.2 commit's routed DEF built for the frozen table.
* ``vanderhoof_txm6``: SIGNOFF PASS, 31 passed (lock, frozen and record among
  them), not applicable rebuilt, levels and faults. The frozen check found
  ports, pins, pin order and outline unchanged against the 1.2 DEF. Mutants 27
  of 30 and 14 of 20, on the bars of 26 and 14.
* Own checks: 15 cases in both simulators with the bank check, whose bad input
  was refused; timing views within 20 ps, each altered view refused; the timing
  table strict, 0 of 12 rows over 50 ps, refusing a layout without sign-off's
  report and one with the ff parasitics at ss; no banned cell, the buf_1
  netlist refused; scan shift 909 to 910 flops on chains 1 to 7, the short
  chain refused; four-state reset 16 passed; clock arrival 0.471 ns at ss, the
  late capture register refused; 64 ring-join markers clear, the marker on
  SRAM metal refused.

Density
-------

The DRC deck ran its 236 rules and the density rules on each layout and found
no marker. From its lines (one minus the density of each layer over the
outline):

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

* The derivative's own checks and its bench runs did not run in this run; they
  ran only in the run again below.
* The level ECO drew 26 of 30 and 15 of 20 by its own bench in this run, as at
  its development run (bars 26 and 14).
* The view changes against release 1.4 (integration notes, Hand-off views) were
  measured once against a clone of the v1.4 commit, not in this run.
* The congestion counts by stretch (``make congestion-by-stretch``) are not part
  of ``make release``; they were run on the development layouts.
