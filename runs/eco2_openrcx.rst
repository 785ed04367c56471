Level ECO on sign-off's extraction
==================================

Release 1.5 builds the level ECO again from the kit ECO's routed database, from
``eco/level.patch`` and ``eco/level_reuse.txt`` as released, with every stage
that reads extracted wires on OpenRCX and the derived rules (plan, Hand-off on
the sign-off extraction). The figures below come from the development run on
the flow of commit 9c8fc27 (``make eco2``, then one whole sign-off with
``--record``), unless a line names another run.

Cause of the spread
-------------------

On sign-off's parasitics the released layout spread core_clk over 0.546 ns at
ss, over the clock arrival check's 0.5 ns, while the router's extraction had
read 0.463 ns. The new build gives the same picture after detailed routing
(trim step, before the trim), since the placement, scan, clock and repair steps
before routing did not change:

.. list-table:: core_clk arrivals after detailed routing, before the trim, in ns
   :header-rows: 1

   * - corner
     - kept registers
     - all registers
     - spread
   * - ss_100C_1v60
     - 4.228 to 4.598
     - 4.110 to 4.655
     - 0.546
   * - tt_025C_1v80
     - 2.274 to 2.563
     - 2.229 to 2.575
     - 0.346
   * - ff_n40C_1v95
     - 1.467 to 1.648
     - 1.431 to 1.650
     - 0.219

Every register outside the kept registers' range is new. Early by more than
20 ps at some corner were eight new leaves: the filter's scaling leaves
(``eco2_clock_leaf_65`` to ``_67``, up to 0.118 ns early at ss, with
``u_filter.scaled_sample[6]`` first), the carry and sum leaves ``_63`` and
``_64`` (15 registers each, 0.04 ns), and three bank leaves of bank 4
(``_33`` to ``_35``, up to 0.072 ns). Late were the three gain registers on
``eco2_clock_leaf_49`` (``u_filter.pass_gain[2]``, ``[5]`` and ``[6]``,
0.057 ns after the latest kept register at ss).

Clock trim
----------

The trim step (``flow/eco2.tcl``, step ``trim``) extracts the routed layout with
OpenRCX at all three corners and reads every core_clk register's arrival in
``sta``, one corner a session (``flow/clock_arrivals.tcl``). Each new leaf whose
registers come more than 20 ps before the kept registers at any corner takes a
``clkdlybuf4s18_2`` at its own input, beside its buffer. That cell is the kit's
fastest delay cell and adds about 0.34 ns at ss and 0.13 ns at ff in front of a
clkbuf_16 leaf, less than the kept spread at either corner. A register more
than 20 ps late looks for a sibling leaf of its own branch whose registers lie
inside the kept range at every corner, within the clock step's 60 um and with
room. The three late gain registers found none: their branch buffer
``eco2_clock_branch_48`` drives only their leaf and ``eco2_clock_leaf_50``,
which is late too, and the two kept leaves on the branch above
(``clkbuf_leaf_6__00577__copy3_1`` and ``_7_``) stand 223 and 226 um away. So
they stay, and the spread is met by the early leaves alone, as review row H3
expected. The changed nets (8 cells, 10 nets; 8 of them new, so the wires of
only the 2 branch nets were taken up) were routed again and no kept cell moved.
The detailed router, clearing the violations around the new cells, also rewired
364 other nets: their wires differ between the route step's DEF and the trim's
(both in the development build, compared net by net).

.. list-table:: core_clk arrivals on OpenRCX, in ns
   :header-rows: 1

   * - corner
     - before the trim, all registers
     - after the trim, all registers
     - final layout, own check
   * - ss_100C_1v60
     - 4.110 to 4.655 (0.546)
     - 4.217 to 4.663 (0.446)
     - 4.214 to 4.662 (0.448)
   * - tt_025C_1v80
     - 2.229 to 2.575 (0.346)
     - 2.267 to 2.579 (0.311)
     - 2.265 to 2.578 (0.313)
   * - ff_n40C_1v95
     - 1.431 to 1.650 (0.219)
     - 1.455 to 1.653 (0.198)
     - 1.454 to 1.652 (0.198)

The final column is the own clock arrival check on the final SPEF, which
passes at every corner against its 0.5 ns. The earliest register at ss is now a
bank register on ``eco2_clock_leaf_47``, 18 ps before the kept registers, and
the latest is ``u_filter.pass_gain[5]``.

Repairs and cells
-----------------

The routed hold margin went from 0.10 to 0.05 ns at ff. The 0.10 ns had covered
the router extraction's optimism for hold (up to 61 ps), and the flow now reads
hold as sign-off does. The routed setup margin went from 0.05 to 0.51 ns. With
OpenRCX in the routed repair, a path from ``decision_carrier`` to
``active_clip_threshold`` read +0.42 ns at ss: its launch clock under the
scheduler gate arrives 0.14 ns later than on the kit ECO, and
``decision_carrier`` drives the new level select. The released layout had
sized two of its cells up in the repair on the router's extraction. At 0.51 ns
the repair sizes that path back above the kit ECO's worst path (+0.507 ns, in
the limiter), which it leaves alone.

.. list-table:: Cells by step, against the released layout (runs, Level ECO)
   :header-rows: 1

   * - step
     - release 1.3
     - release 1.5
   * - repair before routing
     - 94 buffers, 1 hold buffer, 126 cells changed
     - 94 buffers, 2 hold buffers, 30 resized, 124 cells changed
   * - hold in shift mode
     - none
     - none
   * - clock trim
     - no such step
     - 8 delay cells
   * - routed repair
     - 8 buffers, 27 hold buffers, 50 cells changed
     - 8 buffers, 9 hold buffers, 35 resized, 43 cells changed
   * - count against the kit ECO
     - 1,871 added, 169 removed, 24 resized (5.86% on the new count)
     - 1,862 added, 169 removed, 32 resized (5.86%)

In all 102 buffers were added by the repairs (102 in release 1.3) and 11 hold
buffers (28). The count step runs on the repaired database before the finish
and stops the build over 6%; the ECO check and the sign-off goal count added,
removed and resized cells alike, so all three read 2,063 changes. The ECO check
divides by its 35,214 instances with the macros, the count step by 35,205
without them.

Timing against release 1.3
--------------------------

Sign-off's figures of the released layout (release 1.4 run, which rebuilt it)
and of the new one (development run), in ns:

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - release 1.3 layout
     - release 1.5 layout
   * - func ss setup
     - +0.507
     - +0.514
   * - func ss hold
     - +0.367
     - +0.356
   * - func tt setup
     - +3.499
     - +3.480
   * - func tt hold
     - +0.133
     - +0.122
   * - func ff setup
     - +4.207
     - +4.186
   * - func ff hold
     - +0.063
     - +0.051
   * - shift ss setup
     - +6.429
     - +6.395
   * - shift ff hold
     - +0.063
     - +0.051

Setup at ss is +0.514 ns against the released +0.507 ns, on the same limiter
path (``g_lane[1].limited_error[16]`` to ``limited_data1[31]``), which the ECO
does not touch. Hold at ff is +0.051 ns in both modes against +0.063 ns, which is
what the routed hold margin of 0.05 ns leaves. Setup at tt and ff is 19 and
21 ps lower and hold at ss and tt 11 ps lower than on the released layout; the
next section traces those paths.

Paths that moved against release 1.3
------------------------------------

The 1.3 layout was judged again by sign-off's timing group alone (``signoff run
signoff/vanderhoof_txm_eco2.toml --only timing -j 4`` in a clone of the v1.3
commit with its own build, which read +0.507 ns setup and +0.063 ns hold as
its record). The worst endpoints of each corner came from the two runs'
endpoint tables, and ``scripts/endpoint_paths.tcl`` printed the paths to them
on each layout's netlist and sign-off's parasitics; its slacks equal
sign-off's to the picosecond.

* Setup at tt and ff. The worst path on both layouts is the read of
  ``u_filter_ram0`` (``dout1[20]`` to ``dout1[22]``) into
  ``state_port1_read_data[116]`` to ``[118]``, through ``max_cap387``,
  ``rebuffer3255`` and ``rebuffer3256``. The net between the two rebuffers
  (``net3247``) was routed again by the level ECO's route step in both
  releases, though its pins did not change; in 1.5 it came out 57 um longer
  (1,434 um against 1,377 um, more of it on met2 and met4) and reads 0.323 pF
  at tt against 0.299 pF (0.320 pF before the trim, 0.321 pF after it).
  ``rebuffer3256`` then takes 0.044 ns more at tt, while the launch and
  capture clocks, 9 and 13 ps later, nearly cancel: bit 116 reads +3.480 ns against
  +3.524 ns at tt, and +4.186 ns against +4.209 ns at ff. The worst figure
  falls 19 and 21 ps, since in 1.3 the worst bit was 118 (+3.499 ns), which in
  1.5 reads +3.608 ns.
* Hold at ff (both modes) and at tt. In 1.3 the routed repair at a margin of
  0.10 ns had put a hold buffer on two scan hops, ``hold7799`` from
  ``u_filter.scale_sum[1][3]`` to ``u_limiter.g_lane[0].base[11]`` and
  ``hold7788`` from ``u_config.bank_active_level[57]`` to
  ``u_slot_grid.burst_type[7][5]``. At 0.05 ns neither needed one, and they are
  now the closest paths: +0.051 and +0.054 ns at ff (1.3: +0.115 and
  +0.123 ns), +0.132 and +0.122 ns at tt. The closest pair of 1.3
  (``bank_active_level[0]`` to ``coef_write_last``) reads +0.066 ns at ff
  against +0.063 ns.
* Hold at ss. The closest path is the released one
  (``coef_port0_read_data[14]`` to ``u_filter.coefficient[0][14]``), +0.356 ns
  against +0.367 ns. Its capture clock comes 38 ps later than on 1.3 and its
  launch clock 25 ps later, since the trunk above both reads more load. Of the
  13 ps between them, 10 ps are at ``clock_delay7312`` and ``clock_delay6411`` on
  the capture branch, whose net to ``clock_delay6411`` and the level ECO's
  ``eco2_clock_delay_51`` reads 7.3 fF against 6.0 fF.

The flow's own timing on its final SPEF against sign-off's, by
``make timing-correlation CORRELATION_BUILD=build/vanderhoof_txm_eco2
CORRELATION_LIB_DIR=build/kit`` (strict)::

    mode   corner        check   flow_ns  signoff_ns difference_ns
    func   ss_100C_1v60  setup     0.514       0.514      +0.000
    func   ss_100C_1v60  hold      0.356       0.356      +0.000
    func   tt_025C_1v80  setup     3.480       3.480      +0.000
    func   tt_025C_1v80  hold      0.122       0.122      +0.000
    func   ff_n40C_1v95  setup     4.186       4.186      +0.000
    func   ff_n40C_1v95  hold      0.051       0.051      +0.000
    shift  ss_100C_1v60  setup     6.395       6.395      +0.001
    shift  ss_100C_1v60  hold      0.356       0.356      +0.000
    shift  tt_025C_1v80  setup     8.326       8.326      +0.000
    shift  tt_025C_1v80  hold      0.122       0.122      +0.000
    shift  ff_n40C_1v95  setup     9.120       9.120      +0.000
    shift  ff_n40C_1v95  hold      0.051       0.051      +0.000
    0 of 12 rows differ by more than 0.050 ns

Sign-off reads a core_clk skew of 0.427 ns (kit ECO 0.349 ns, released level
ECO 0.520 ns), a mean insertion of 4.24 ns at ss (4.21 ns), a port-register skew
of 0.207 ns (0.201 ns) and a clock-pin slew of 130.6 ps at tt (130.8 ps), under
the 135 ps of review row R11. Power at the workload is 60.87 mW (60.86 mW), of it
6.72 mW in the clock (6.71 mW), and the static IR drop 0.39%.

Checks on the final layout
--------------------------

From the development layout, with the commands of ``make signoff-eco2``:

* Sign-off: SIGNOFF PASS, 30 passed (``--record``); mutants 27 of 30 and 17 of
  20 (26 and 15 by the design's own bench alone, which binds at a release),
  coverage 99.6% of lines and 99.0% of branches; DRC and the density rules clean
  (li1 55.2%, met1 21.4%, met2 10.1%, met3 6.0%, met4 9.4%, met5 0%); frozen
  ports, pins, pin order and outline against the kit ECO's DEF unchanged.
* The cell goal: 5.86% of the kit ECO's cells added, removed or resized (bound
  6%). The ECO check against the kit ECO's DEF passes on the same count (2,063 of
  35,214) with no kept cell moved, no banned cell, and macros, pins, pin order,
  outline and grid unchanged. It refuses a copy in which one kept cell moved by
  one site (``tests/eco2/run_moved_kept_cell.sh``).
* ``make eco2-equivalence``: the ECO netlist against the patched synthesis (2 s)
  and the patched synthesis against the patched RTL (8 s), both exit 0.
* ``make eco2-netlist-bench``: all eighteen cases pass four-state on the final
  netlist (35 s).
* The hand-off LEF differs from the kit ECO's, built in the same checkout, only
  in the antenna figures of ``scan_en`` and ``scan_in[2]`` to ``scan_in[6]``
  (``scripts/compare_abstract.py``), and the compares refuse a copy with one
  macro or one pin moved (``tests/released/run_bad_abstract.sh``).
* Every timing view agrees with the block's flat timing within 11 ps at every
  corner in both modes, and the check refuses each altered view.
* The clock arrival check passes at every corner on the final SPEF (0.448 ns at
  ss) and refuses its late capture register. The scan shift check shifts 2,179
  bits through chains 0 to 7 intact (279, then 944 or 945 flops), and refuses the
  short chain. The four-state reset check passes 16 of 16. The ring-join check
  finds all 72 markers clear of other metal.

.. image:: ../doc/images/vanderhoof_txm_eco2_changes.png
   :width: 100%

The picture (``make eco2-picture``, redrawn from this layout) marks the cells
added in red and those removed in blue, over the kit ECO's cells in grey: the
level banks by the configuration in the west, the scaling and the level select
by the filter, and the removed output stages by the filter's south end. The
trim's eight delay cells stand beside their leaves among the red.

Not done
--------

* The late gain registers were not moved, since their branch offers no earlier
  leaf within the clock step's reach. Moving their branch buffer nearer its
  leaves, which is a new cell, was not tried.
* The trim uses one delay cell a leaf and checks the result afterwards; it does
  not choose among delay cells.
