Release 1.2
===========

The release run was one ``make -j 3 release`` in a fresh clone of commit
2977d70 with an empty ``build/``, placed beside the locked folder so that the
lock check compared the project's copies of the limits and the eight-carrier
case files. It rebuilt the three designs from the RTL: the frozen eight-carrier
layout, its kit-update ECO and the six-carrier derivative on the updated kit.
For each it ran the whole sign-off with the release bars (``signoff run
signoff/NAME.toml -j 8 --release``), the hand-off views and the project's own
checks, and for the ECO the ECO check. Before the frozen design's sign-off,
``make released`` built the release 1.1 commit in a clone of its own and
compared its synthesized netlist and routed DEF with this build's.

The run took 75 minutes and ended with exit 0. The verdict lines and the status
of every check are in ``release_1_2_report.txt``:

* ``vanderhoof_txm``: SIGNOFF PASS, 30 passed (lock and record among them), not
  applicable frozen, rebuilt, levels and faults.
* ``vanderhoof_txm_eco``: SIGNOFF PASS, 31 passed (lock, frozen and record among
  them), not applicable rebuilt, levels and faults.
* ``vanderhoof_txm6``: SIGNOFF PASS, 30 passed (lock and record among them), not
  applicable frozen, rebuilt, levels and faults.

The released block
------------------

``make released`` printed::

    identical synth/vanderhoof_txm.v (375c7eca96d288e6, 4841875 bytes)
    identical final.def (ee12b9622282b7cb, 89792946 bytes)
    compare_released refused a layout with a moved cell:

The ECO's routed DEF of this run is also byte for byte that of the release 1.1
run, and the record check found every main figure of both eight-carrier designs
as recorded at release 1.1 (setup +0.587 and +0.508 ns at ss, hold +0.102 and
+0.101 ns at ff, power 59.86 and 60.45 mW). At the release bars their benches
catch 27 of 30 mutants over all modules and 17 of 20 in control logic, as at
release 1.1. The two mutants that release 1.1 left for want of bench inputs
still survive (Vanderhoof-TXM verification plan, section Mutants that survive).

The derivative
--------------

The derivative's synthesized netlist and routed DEF are byte for byte those of
its development run, so its figures are those of that record (Runs,
Six-carrier derivative): setup +0.605 ns at ss, hold +0.081 ns at ff, mean
``core_clk`` insertion 4.034 ns, clock skew 0.382 ns, clock-pin slew 127.0 ps at
tt, power 50.68 mW with 5.12 mW of clock, IR drop 0.36%, die 5.634 mm2 and 3,888
cycles per carrier-symbol. Its own bench covers 99.6% of lines and 99.0% of
branches and catches 26 of 30 mutants over all modules and 14 of 20 in control
logic, both on their bars.

Its own checks passed, each with its bad input refused: the banned-cell check on
the synthesized (30,339 cells) and final netlists (82,241 cells), scan shift
through the eight chains (11 passed), the four-state reset check (16 passed),
clock arrival (33 passed) and the 64 ring-join markers. Its hand-off views were
written under the name ``vanderhoof_txm6``. The pin and macro tables of the
integration notes were generated from this run's DEF.

What this run did not cover
---------------------------

DRC density rules and metal fill were not run. The derivative's scan shift check
read a copy of its netlist with the top module renamed. Tag v1.0 stands on
63e0a90 and was not built again. The commits after 2977d70 change only
documents, run records and the constant register report script, none of which a
build or a sign-off run reads. Tag v1.2 stands on the commit that holds this
record.
