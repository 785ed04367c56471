Release 1.4
===========

The release run was one ``make -k -j 3 release`` in a fresh clone of commit
d3ddcc6 with an empty ``build/``, placed beside the locked folder so that the
lock check compared the project's copies of the limits and the eight-carrier
case files. It rebuilt the four designs, the derivative from the level patch's
copy of the RTL, and ran for each the whole sign-off with the release bars and
the kit's density rules (``signoff run signoff/NAME.toml -j 8 --release``), then
the hand-off views, the timing view check, the timing table against sign-off
and the project's other own checks. Before each sign-off, ``make released``
compared the layout with the build of its release commit, or for the derivative
with the abstract of release 1.2.

The run took 138 minutes (11:51 to 14:09) and ended with exit 0. The
verdict lines, the status of every check and the density deck's lines are in
``release_1_4_report.txt``, which ``scripts/release_excerpt.py`` wrote from the
run's log and reports:

* ``vanderhoof_txm``: SIGNOFF PASS, 30 passed (lock and record among them), not
  applicable frozen, rebuilt, levels and faults.
* ``vanderhoof_txm_eco``: SIGNOFF PASS, 31 passed (lock, frozen and record among
  them), not applicable rebuilt, levels and faults.
* ``vanderhoof_txm_eco2``: SIGNOFF PASS, 31 passed (lock, frozen, goals and
  record among them), not applicable rebuilt, levels and faults.
* ``vanderhoof_txm6``: SIGNOFF PASS, 31 passed (lock, frozen and record
  among them), not applicable rebuilt, levels and faults.

``signoff/pending`` is empty. The derivative's routed DEF is byte for byte that
of its development run (sha256 5f63dd11c5a8af5c, the flow of commit 47cc6bc),
whose figures ``runs/signoff.csv`` holds and the record check found within its
bounds.

The released layouts
--------------------

``make released`` printed::

    identical vanderhoof_txm synth/vanderhoof_txm.v (375c7eca96d288e6, 4841875 bytes)
    identical vanderhoof_txm final.def (ee12b9622282b7cb, 89792946 bytes)
    compare_released refused a vanderhoof_txm layout with a moved cell:
    identical vanderhoof_txm_eco final.def (0837ef72318661a5, 89773121 bytes)
    compare_released refused a vanderhoof_txm_eco layout with a moved cell:
    identical vanderhoof_txm_eco2 final.def (f6a0d68e882b8ef3, 92849765 bytes)
    compare_released refused a vanderhoof_txm_eco2 layout with a moved cell:

The frozen netlist and routed DEF and the kit ECO's routed DEF are those of the
release 1.1 commit (406ac5a), and the level ECO's routed DEF that of the release
1.3 commit (3b80d2f), built in a clone of its own. Their figures are those of
their earlier records.

For the derivative, against the routed DEF and the hand-off LEF that the release
1.2 commit (059f8bb) builds::

    macros: 8 in the frozen layout, 8 in the ECO
    pins: 97 in the frozen layout, 97 in the ECO
    pin order: 95 signal pins on 3 edges
    outline: die (0, 0) (5310, 1061), 1654 rows
    power grid: vccd1 has 117602 shapes in the frozen layout, 117602 in the ECO
    power grid: vssd1 has 118055 shapes in the frozen layout, 118055 in the ECO
    abstract: 1553 lines compared besides 593 antenna lines, 0 differ; 608 antenna lines differ, which is allowed
    refused macro_moved.def: FAIL macro: u_core.u_filter_ram0.u_macro was ... at (1402.12, 46.56) N, is ... at (1406.72, 46.56) N
    refused pin_moved.def: FAIL pin: cin_valid shapes changed, was met2 (219.58, 1060.51) (219.72, 1061), is met2 (220.04, 1060.51) (220.18, 1061)
    refused pin_moved.lef: FAIL vanderhoof_txm6 cin_valid: line 564 of the released abstract 'RECT 219.58 1060.51 219.72 1061 ;', ...

(The compare names its two sides the frozen layout and the ECO, as the ECO check
does.) Sign-off's frozen check passed its four items against the same DEF.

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
   * - scan shift (chains 1 to 7)
     - pass, 916 to 917 flops
     - pass, 916 to 917 flops
     - pass, 944 to 945 flops
     - pass, 909 to 910 flops
   * - four-state reset
     - pass
     - pass
     - pass
     - pass
   * - clock arrival, core_clk at ss
     - pass, 0.293 ns
     - pass, 0.329 ns
     - pass, 0.463 ns
     - pass, 0.471 ns
   * - ring joins
     - 72 markers clear
     - 72 markers clear
     - 72 markers clear
     - 64 markers clear
   * - ECO check
     - not applicable
     - pass, 0 changed besides 2,641 swaps
     - pass, 1,871 added, 169 removed, 24 resized (5.86%)
     - abstract compares pass (above)
   * - banned cells
     - not applicable
     - not applicable
     - none
     - none
   * - bench runs
     - not run here
     - not run here
     - 18 cases on the final netlist, 0 failed
     - 15 cases on RTL in both simulators with the bank check, 0 failed

Each check refused its bad input: the altered timing views, the short chain,
the unreset output, the late capture register, the marker on SRAM metal, the
ECO check's nine cases, the netlist with a buf_1, the patch step's renamed
netlist, the bank copied in mid-pass, and for the timing table a layout without
sign-off's report and, on the derivative, one with the ff parasitics at ss. The
level ECO's final netlist is equivalent to its patched synthesis and that to the
patched RTL (both exit 0).

The timing table against sign-off (``make timing-correlation``) gave, flow
minus sign-off at ss in func:

.. list-table::
   :header-rows: 1

   * - layout
     - setup
     - hold
     - rows over 50 ps, of 12
   * - ``vanderhoof_txm``
     - -0.143
     - +0.035
     - 5
   * - ``vanderhoof_txm_eco``
     - -0.374
     - +0.058
     - 5
   * - ``vanderhoof_txm_eco2``
     - -0.390
     - +0.046
     - 5
   * - ``vanderhoof_txm6``
     - +0.000
     - +0.000
     - 0 (strict)

The released layouts keep the router's extraction, so their rows stay apart as
traced (runs, Flow timing against sign-off). The derivative extracts as
sign-off does.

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

* The level ECO's own clock arrival check passes on the router's extraction
  (0.463 ns at ss) and misses on sign-off's (0.546 ns). Its layout stays as
  released, and the item stays open in the README.
* The derivative's control mutants stand on their bar in this run as well
  (27 of 30 and 14 of 20 by its own bench, on the bars of 26 and 14, and the level ECO drew 26 of 30 and 14 of 20 this time, against 27 and 17 at its development run).
