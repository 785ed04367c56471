Release 1.2.1
=============

The release run was one ``make -j 3 release`` in a fresh clone of commit
58bfa3c with an empty ``build/``, placed beside the locked folder so that the
lock check compared the project's copies of the limits and the eight-carrier
case files. It rebuilt the three designs from the RTL and ran, for each, the
whole sign-off with the release bars (``signoff run signoff/NAME.toml -j 8
--release``), now with the kit's density rules in the DRC deck, then the
hand-off views, the timing view check and the project's other own checks, and
for the ECO the ECO check. Before each sign-off, ``make released`` compared the
layout with the one that its release commit builds in a clone of its own.

The run took 79 minutes (20:04 to 21:23) and ended with exit 0. The verdict
lines, the status of every check and the density deck's lines are in
``release_1_2_1_report.txt``:

* ``vanderhoof_txm``: SIGNOFF PASS, 30 passed (lock and record among them), not
  applicable frozen, rebuilt, levels and faults.
* ``vanderhoof_txm_eco``: SIGNOFF PASS, 31 passed (lock, frozen and record among
  them), not applicable rebuilt, levels and faults.
* ``vanderhoof_txm6``: SIGNOFF PASS, 30 passed (lock and record among them), not
  applicable frozen, rebuilt, levels and faults.

``signoff/pending`` is empty, and ``runs/signoff.csv`` is unchanged, since no
recorded figure moved.

The released layouts
--------------------

``make released`` printed, before the three sign-offs::

    identical vanderhoof_txm synth/vanderhoof_txm.v (375c7eca96d288e6, 4841875 bytes)
    identical vanderhoof_txm final.def (ee12b9622282b7cb, 89792946 bytes)
    compare_released refused a vanderhoof_txm layout with a moved cell:
    identical vanderhoof_txm_eco final.def (0837ef72318661a5, 89773121 bytes)
    compare_released refused a vanderhoof_txm_eco layout with a moved cell:
    identical vanderhoof_txm6 synth/vanderhoof_txm6.v (51b24b0b1f6e659b, 4983570 bytes)
    identical vanderhoof_txm6 final.def (815078758a9270d2, 86712093 bytes)
    compare_released refused a vanderhoof_txm6 layout with a moved cell:

The eight-carrier netlist and routed DEF and the ECO's routed DEF are those of
the release 1.1 commit (406ac5a), and the derivative's netlist and routed DEF
those of the release 1.2 commit (059f8bb). The timing, power, size and clock
figures of all three are therefore those of their earlier records (runs,
Release 1.1 and Six-carrier derivative), and the record check found them so.

Density
-------

The DRC deck ran its 236 rules and the density rules on each layout and found no
marker. The density deck prints, for each layer, one minus its pattern density
over the outline, and fails below 0.4 (0.24 on met5):

.. list-table::
   :header-rows: 1

   * - layer
     - ``vanderhoof_txm``
     - ``vanderhoof_txm_eco``
     - ``vanderhoof_txm6``
   * - li1
     - 0.4466
     - 0.4465
     - 0.4383
   * - met1
     - 0.7872
     - 0.7871
     - 0.7857
   * - met2
     - 0.9005
     - 0.9003
     - 0.9014
   * - met3
     - 0.9422
     - 0.9426
     - 0.9411
   * - met4
     - 0.9073
     - 0.9075
     - 0.9044
   * - met5
     - 1.0
     - 1.0
     - 1.0

No fill was needed. The integration notes (Metal density) give the same
figures as densities. The DRC step took 22 to 24 minutes a layout, about what
it took at release 1.2 without the density rules (21 to 25 minutes), since the
density deck itself runs for about a minute.

Timing views
------------

The timing view check passed on all three layouts at all three corners, and on
each it refused the typical view with the ``smp_valid`` arc 100 ps later (a
difference of 0.106, 0.099 and 0.107 ns against limits of 0.060, 0.060 and
0.059 ns). The largest differences, view minus flat, were:

.. list-table::
   :header-rows: 1

   * - design
     - corner
     - setup (ns)
     - hold (ns)
   * - ``vanderhoof_txm``
     - ss, tt, ff
     - -0.007 (``scan_out[7]``), -0.005, -0.002
     - -0.007 (``cin_valid``), -0.006, -0.006
   * - ``vanderhoof_txm_eco``
     - ss, tt, ff
     - -0.010 (``smp_carrier[1]``), -0.005, -0.003
     - -0.005 (``smp_i[10]``), -0.004, -0.006
   * - ``vanderhoof_txm6``
     - ss, tt, ff
     - -0.009 (``smp_q[9]``), -0.005, -0.002
     - -0.006 (``scan_out[7]``), -0.002, -0.003

No port needed more than 20 ps. Under the constraints' own 20 ns reset bound,
which ignores clock latency and so cannot be carried by a view, the views read
the reset slack 0.64 to 0.70 ns higher than the block at tt (integration notes,
Hand-off views).

Function
--------

The eight-carrier benches catch 27 of 30 mutants over all modules and 17 of 20
in control logic, as at release 1.2. The derivative's bench, with its three new
cases, passes its twelve runs and catches 27 of 30 and 15 of 20 (bars 26 and
14), covering 99.6% of lines (1,557 of 1,564) and 99.0% of branches. Its
survivors are those that the verification plan lists (Six-carrier derivative).

Own checks
----------

Each passed, and each refused its bad input, on each layout where it runs: the
timing view check, scan shift through the eight chains (11 passed, the
derivative's read under its own top name), the four-state reset check (16
passed), clock arrival (36 on the eight-carrier layouts, 33 on the
derivative), the ring-join markers (72, 72 and 64 measured clear), the ECO
check with its nine bad cases, and the derivative's banned-cell check on its
synthesized (30,339 cells) and final (82,241 cells) netlists.

What this run did not cover
---------------------------

``make survivor-bounds`` is not part of the release and fails, since the bound
on the two eight-carrier survivors reaches the limiter's threshold at the first
constraint pass (verification plan, Mutants that survive). Tag v1.0 stands on
63e0a90 and was not built again. The commits after 58bfa3c change only
documents and run records, which no build or sign-off run reads. Tag v1.2.1
stands on the commit that holds this record.
