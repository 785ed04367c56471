Release 1.0
===========

The release run was one ``make -j 2 release`` in a fresh clone of commit
f30c1b3 with an empty ``build/``, placed beside the locked folder so that the
lock check compared the project's copies. It rebuilt both designs from the RTL
and ran, for each, the whole sign-off with the release bars (``signoff run
signoff/NAME.toml -j 8 --release``), the hand-off views, the ECO check and the
project's own checks. The release bars compare the main figures with
``runs/signoff.csv`` of the closing run and count coverage and mutants by the
design's own bench alone.

The run took 50 minutes and ended with exit 0. The report's verdict lines are in
``release_report.txt``:

* ``vanderhoof_txm``: SIGNOFF PASS, 30 passed (lock and record among them), not
  applicable frozen, rebuilt, levels and faults.
* ``vanderhoof_txm_eco``: SIGNOFF PASS, 31 passed (lock, frozen and record among
  them), not applicable rebuilt, levels and faults.
* The record check found every main figure of both designs within 2% of the
  closing run's, and the figures were in fact the same: setup +1.167 and +1.108
  ns at ss, hold +0.130 and +0.134 ns at ff, for the frozen design and the ECO.
* The project's own checks passed on both layouts, each with its bad input
  refused, and the ECO check passed (1 of 35,548 instances changed besides the
  2,688 swaps).

The commits after f30c1b3 change only this record, the run table, the README
and the closing notes, none of which a build or a sign-off run reads. Tag v1.0
stands on the commit that holds this record.

At a release the coverage and mutant checks count the design's own bench
alone. Lines 99.5% and branches 99.0% are covered, and 29 of 30 mutants over all
modules and 17 of 20 in control logic are caught (one more proved equivalent).
The survivors there are mutants 11, 90 and 108 of the verification plan's table
and the front-end clock-gate mutant 99, which only the second bench's
clock-gate check catches.
