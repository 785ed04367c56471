Release 1.3
===========

The release run was one ``make -k -j 3 release`` in a fresh clone of commit
8570fb5 with an empty ``build/``, placed beside the locked folder so that the
lock check compared the project's copies of the limits and the eight-carrier
case files. It rebuilt the four designs from the RTL and the level patch and
ran, for each, the whole sign-off with the release bars and the kit's density
rules (``signoff run signoff/NAME.toml -j 8 --release``), then the hand-off
views, the timing view check and the project's other own checks, for the two
ECOs the ECO check, and for the level ECO its equivalence, its netlist runs and
the patch step's bad inputs. Before each sign-off of a released layout,
``make released`` compared the layout with the one that its release commit
builds in a clone of its own.

The run took 117 minutes (07:06 to 09:03) and ended with exit 0. The verdict
lines, the status of every check and the density deck's lines are in
``release_1_3_report.txt``, which ``scripts/release_excerpt.py`` wrote from the
run's log and reports (it exits 1 when a design's verdict, report or density
lines are missing, as it did on the log of the first call below):

* ``vanderhoof_txm``: SIGNOFF PASS, 30 passed (lock and record among them), not
  applicable frozen, rebuilt, levels and faults.
* ``vanderhoof_txm_eco``: SIGNOFF PASS, 31 passed (lock, frozen and record among
  them), not applicable rebuilt, levels and faults.
* ``vanderhoof_txm_eco2``: SIGNOFF PASS, 31 passed (lock, frozen, goals and
  record among them), not applicable rebuilt, levels and faults.
* ``vanderhoof_txm6``: SIGNOFF PASS, 30 passed (lock and record among them), not
  applicable frozen, rebuilt, levels and faults.

``signoff/pending`` is empty. The level ECO's figures are those that its
development run recorded in ``runs/signoff.csv`` (the flow of commit 58eb708),
and the record check found them within its bounds; its routed DEF is byte for
byte the development run's (sha256 f6a0d68e882b8ef3, 92,849,765 bytes).

Earlier calls
-------------

Two earlier calls did not make the release. The first, in a fresh clone of
commit 29a9f90 from 02:46 to 04:16, ended with exit 2: the level ECO's own
clock arrival check failed at ss (4.066 to 4.645 ns, 0.579 ns against 0.5), and
make left out the derivative's sign-off, which waits for the level ECO's; a
second call in that clone for the derivative's part was stopped unfinished once
the miss had to be fixed. The flow of commit 58eb708 closes that miss (runs,
Level ECO). The second, in a
fresh clone of commit 6e3a855 from 05:07, had given SIGNOFF PASS for the first
three designs and the same own-check results as the run above when the machine
was restarted during the derivative's sign-off, which ended it.

The released layouts
--------------------

``make released`` printed::

    identical vanderhoof_txm synth/vanderhoof_txm.v (375c7eca96d288e6, 4841875 bytes)
    identical vanderhoof_txm final.def (ee12b9622282b7cb, 89792946 bytes)
    compare_released refused a vanderhoof_txm layout with a moved cell:
    identical vanderhoof_txm6 synth/vanderhoof_txm6.v (51b24b0b1f6e659b, 4983570 bytes)
    identical vanderhoof_txm6 final.def (815078758a9270d2, 86712093 bytes)
    compare_released refused a vanderhoof_txm6 layout with a moved cell:
    identical vanderhoof_txm_eco final.def (0837ef72318661a5, 89773121 bytes)
    compare_released refused a vanderhoof_txm_eco layout with a moved cell:

The frozen netlist and routed DEF and the kit ECO's routed DEF are those of the
release 1.1 commit (406ac5a), and the derivative's netlist and routed DEF those
of the release 1.2 commit (059f8bb), so their figures are those of their
earlier records. The own checks (timing views, scan shift, four-state reset,
clock arrival, ring joins, and the ECO check and banned-cell check where they
apply) passed on these three layouts in this run, each refusing its bad input.

The level ECO
-------------

From the same run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ECO check against the kit ECO's DEF
     - pass: no banned cell; 1,871 cells added, 169 removed, 24 resized, none
       kept moved (5.86% of 35,214, limit 6%); macros, pins, pin order, outline
       and both grids unchanged
   * - banned cells
     - none in the patched synthesis or the final netlist; the netlist with a
       buf_1 refused
   * - equivalence
     - the final netlist against the patched synthesis (2 s) and that against
       the patched RTL (5 s), both exit 0
   * - patch step's bad inputs
     - a netlist with renamed filter registers refused; a register left on its
       old cone fails the netlist proof (exit 2)
   * - every case on the final netlist
     - 18 runs, 0 failed (37 s)
   * - abstract against the kit ECO's
     - 73 lines differ, all antenna figures of ``scan_en`` and ``scan_in[2]`` to
       ``scan_in[6]``
   * - timing views
     - every port within 10 ps in func and shift at every corner; the three
       altered views refused
   * - scan shift, four-state reset, ring joins
     - pass (8 chains of 279 and 944 or 945 flops intact, 72 markers measured
       clear); the short chain, the unreset output and the marker on SRAM
       metal refused
   * - clock arrival
     - 36 passed: core_clk 3.997 to 4.460 ns at ss (0.463 ns against 0.5, mean
       4.316), coder_clk 1.398 to 1.413 ns; every SRAM's capture registers
       within 0.30 ns of its clock pin; the moved capture register refused

Density
-------

The DRC deck ran its 236 rules and the density rules on each layout and found
no marker. The deck prints one minus the density of each layer over the
outline, and fails below 0.4 (0.24 on met5), so the bounds are 60% and 76%.
From those lines of this run:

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
     - 56.2%
   * - met1
     - 21.3%
     - 21.3%
     - 21.4%
     - 21.4%
   * - met2
     - 10.0%
     - 10.0%
     - 10.1%
     - 9.9%
   * - met3
     - 5.8%
     - 5.7%
     - 6.0%
     - 5.9%
   * - met4
     - 9.3%
     - 9.2%
     - 9.4%
     - 9.6%
   * - met5
     - 0%
     - 0%
     - 0%
     - 0%

The README and the integration notes had given the kit ECO's li1 as 55.4% and
its met4 as 9.3% from the release 1.2.1 run; its deck lines there and here
(0.44651 and 0.90754) round to 55.3% and 9.2%, which both now give.
