Release 1.3
===========

The release run was one ``make -k -j 3 release`` in a fresh clone of commit
29a9f90 with an empty ``build/``, placed beside the locked folder so that the
lock check compared the project's copies of the limits and the eight-carrier
case files. It rebuilt the four designs from the RTL and the level patch and
ran, for each, the whole sign-off with the release bars and the kit's density
rules (``signoff run signoff/NAME.toml -j 8 --release``), then the hand-off
views, the timing view check and the project's other own checks, for the two
ECOs the ECO check, and for the level ECO its equivalence, its netlist runs and
the patch step's bad inputs. Before each sign-off of a released layout,
``make released`` compared the layout with the one that its release commit
builds in a clone of its own.

The first call ran from 02:46 to 04:16 and ended with exit 2: the level ECO's
own clock arrival check failed at ss, as it had in the development run (runs,
Level ECO), and make then left out the derivative's sign-off, which waits for
the level ECO's. A second call in the same clone, ``make -o signoff-eco2
signoff-derivative SIGNOFF_FLAGS=--release``, ran the derivative's part from
04:16. The verdict lines, the status of every check and the density deck's
lines are in ``release_1_3_report.txt``:

* ``vanderhoof_txm``: SIGNOFF PASS, 30 passed (lock and record among them).
* ``vanderhoof_txm_eco``: SIGNOFF PASS, 31 passed (lock, frozen and record among
  them).
* ``vanderhoof_txm_eco2``: SIGNOFF PASS, 31 passed (lock, frozen, goals and
  record among them).
* ``vanderhoof_txm6``: see the report excerpt.

``signoff/pending`` is empty. The level ECO's figures are those that its
development run recorded in ``runs/signoff.csv``, and the record check found
them within its bounds; its routed DEF is byte for byte the development run's.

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
earlier records.

The level ECO
-------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ECO check against the kit ECO's DEF
     - pass: no banned cell; 1,879 cells added, 169 removed, 21 resized, none
       moved (5.88% of 35,214, limit 6%); macros, pins, pin order, outline and
       both grids unchanged
   * - banned cells
     - none in the patched synthesis (32,622 cells) or the final netlist
   * - equivalence
     - the final netlist against the patched synthesis and that against the
       patched RTL, both exit 0
   * - patch step's bad inputs
     - a netlist with renamed filter registers refused; a register left on its
       old cone fails the netlist proof
   * - every case on the final netlist
     - 18 runs, 0 failed
   * - abstract against the kit ECO's
     - 73 lines differ, all antenna figures of ``scan_en`` and ``scan_in[2]`` to
       ``scan_in[6]``
   * - timing views
     - every port within 10 ps in func and shift at every corner; the three
       altered views refused
   * - scan shift, four-state reset, ring joins
     - pass (8 chains of 279 and 944 or 945 flops intact, 72 markers measured
       clear)
   * - clock arrival
     - fails at ss: core_clk 4.066 to 4.645 ns, 0.579 ns against 0.5; passes at
       tt and ff; the moved capture register refused at its SRAM port

Density
-------

The DRC deck ran its 236 rules and the density rules on each layout and found
no marker. The level ECO's densities from its density log (the deck prints one
minus the density over the outline): li1 55.2%, met1 21.4%, met2 10.1%, met3
6.0%, met4 9.4% and met5 0%, against bounds of 60% and 76%. The report excerpt
gives every layer of every layout.
