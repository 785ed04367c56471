Release 1.6
===========

The release run was one ``make -k -j 3 release`` in a fresh clone of commit
b047225 with an empty ``build/`` and an empty ``HOME``, placed beside the
locked folder so that the lock check compared the project's copies of the
limits and the eight-carrier case files. It rebuilt the four designs from the
mended RTL, the frozen block and the derivative from synthesis and the two ECOs
on the new databases, ran for each the whole sign-off with the release bars and
the kit's density rules (``signoff run signoff/NAME.toml -j 8 --release``), then
the hand-off views, the timing view check, the timing table against sign-off
and the project's other own checks. ``make released-abstract`` built the routed
DEFs of the release 1.1 and 1.2 commits for the frozen tables of the frozen
block and the derivative.

The run took 162 minutes (08:00 to 10:42) and ended with exit 0. Tag v1.6 is
set on the commit that records it (606c0f0). The verdict lines, the status of every check
and the density deck's lines are in ``release_1_6_report.txt``, which
``scripts/release_excerpt.py`` wrote from the run's log and reports. The four
layouts and the 1.1 and 1.2 builds were done by 08:02. The four sign-offs then
ran one after the other and wrote their reports at 08:35, 09:12, 09:50 and
10:35, each with the DRC deck and the density rules as its longest check (1,970,
1,827, 1,855 and 2,093 s), and the own checks ran after each.

Every routed DEF of the run is byte for byte that of its development run (runs,
New layouts from the mended RTL), so the figures that ``runs/signoff.csv`` holds
for the four designs were found within their bounds by the record check:

.. list-table::
   :header-rows: 1

   * - design
     - routed DEF (first 16 digits of its sha256)
   * - ``vanderhoof_txm``
     - b1f9db292a7f94ae
   * - ``vanderhoof_txm_eco``
     - cd5f7cf85da38a43
   * - ``vanderhoof_txm_eco2``
     - 49fac00d58c193f4
   * - ``vanderhoof_txm6``
     - 6c9b31c1fc3567f3

* ``vanderhoof_txm``: SIGNOFF PASS, 31 passed (lock, frozen, ir and record among
  them), not applicable rebuilt, levels and faults.
* ``vanderhoof_txm_eco``: SIGNOFF PASS, 31 passed (lock, frozen, ir and record
  among them), not applicable rebuilt, levels and faults.
* ``vanderhoof_txm_eco2``: SIGNOFF PASS, 31 passed (lock, frozen, goals, ir and
  record among them), not applicable rebuilt, levels and faults.
* ``vanderhoof_txm6``: SIGNOFF PASS, 31 passed (lock, frozen, ir and record
  among them), not applicable rebuilt, levels and faults.

``signoff/pending`` is empty.

Sign-off's figures in this run, with the release bars:

.. list-table::
   :header-rows: 1

   * - design
     - setup at ss
     - hold at ff
     - clock skew
     - power
     - IR drop, worse rail
     - mutants, all and control
   * - ``vanderhoof_txm``
     - +0.728
     - +0.103
     - 0.305
     - 59.08 mW
     - 0.394% (7.08 mV)
     - 26 of 30, 17 of 20
   * - ``vanderhoof_txm_eco``
     - +0.598
     - +0.107
     - 0.353
     - 59.65 mW
     - 0.394% (7.09 mV)
     - 26 of 30, 16 of 20
   * - ``vanderhoof_txm_eco2``
     - +0.616
     - +0.072
     - 0.334
     - 59.93 mW
     - 0.394% (7.09 mV)
     - 26 of 30, 16 of 20
   * - ``vanderhoof_txm6``
     - +1.150
     - +0.094
     - 0.408
     - 51.34 mW
     - 0.356% (6.41 mV)
     - 27 of 30, 14 of 20

Times are in ns. Mutant counts are those of each design's own bench, which binds
at a release (bars 26 of 30 and 14 of 20). Static IR drop is held to 0.4% per
rail, the block's share of the 3%, and rests on the specified SRAM powers, so it
is an estimate. Sign-off's frozen check passed its four items on the frozen
block against the 1.1 commit's routed DEF (406ac5a) and on the derivative
against the 1.2 commit's (059f8bb), both built in this run, and on the kit ECO
against the frozen block and on the level ECO against the kit ECO.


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
     - pass, 0.346 ns
     - pass, 0.392 ns
     - pass, 0.351 ns
     - pass, 0.428 ns
   * - ring joins
     - 72 markers clear
     - 72 markers clear
     - 72 markers clear
     - 64 markers clear
   * - pin and macro tables against the committed ones
     - equal
     - not applicable
     - not applicable
     - equal
   * - ECO check
     - not applicable
     - pass, 0 changed besides 3,036 swaps
     - pass, 1,824 added, 166 removed, 13 resized (5.65%), no kept cell moved
     - not applicable
   * - banned cells
     - not applicable
     - not applicable
     - none
     - none
   * - bench runs
     - not run here
     - not run here
     - 21 cases on the final netlist, 0 failed
     - 16 cases in both simulators with the bank check

The level ECO's final netlist is equivalent to its patched synthesis and that to
the patched RTL (both exit 0, 2 s and 8 s), and its hand-off LEF differs from
the kit ECO's, built in the same run, only in antenna figures::

    abstract: 1622 lines compared besides 593 antenna lines, 0 differ; 262 antenna lines differ, which is allowed

Each check refused its bad input: the altered timing views, the short chain,
the unreset output, the late capture register, the marker on SRAM metal, the
copies with one pin or one macro moved, the kit ECO check's cases, the level ECO
layout with one kept cell moved and its abstract with one macro or pin moved,
the netlist with a buf_1, the patch step's renamed netlist and uncopied cone, the
bank check's bad input, and for the timing table a layout without sign-off's
report and one with the ff parasitics at ss. The butterfly loop took 7 cycles on
all 3,584 butterflies.

Density
-------

The DRC deck ran its rules and the density rules on each layout and found no
marker:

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

