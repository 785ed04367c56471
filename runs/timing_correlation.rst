Flow timing against sign-off
============================

On both ECO layouts of release 1.3 the flow's own final timing read setup at ss
about 0.38 ns below sign-off (kit ECO +0.134 against +0.508 ns, level ECO +0.118
against +0.507 ns), and on the level ECO the limiter registers arrived 0.16 ns
later than on the kit ECO, though their subtree did not change. We traced both on
the layouts of the release 1.3 run (the fresh clone of 8570fb5), in ``sta``
sessions set up as sign-off's own timing scripts are, with only the parasitics
changed between columns. Those tracing sessions were scratch scripts and are not
kept. ``scripts/timing_correlation.tcl`` (``make timing-correlation``) gives the
tables below the cause for any finished layout.

Cause
-----

Derates (1.05 late and 0.95 early on cells and nets, 1.10 and 0.90 on the
SRAMs), uncertainty, CPPR and the Liberty are the same on both sides. The
difference is the extraction. The flow's finish writes ``final_CORNER.spef``
with the router's own extractor, and sign-off extracts the same routed DEF with
OpenRCX, both with the same rules file (``build/kit/rules.openrcx.sky130A.max.calibre``
at ss). Read with the flow's SPEF, sign-off's session gives the flow's figures to
the picosecond (kit ECO 0.134 and 0.496 ns at ss, 4.286 and 0.105 ns at ff), so
nothing else differs.

The two extractions give the kit ECO 575.0 and 531.8 pF of wire in all. The
router's own reads short nets heavier (the median net under 2 fF by a factor of
1.33, 5 to 10 fF by 1.17, over 100 fF by 1.03) and the long met3 and met4 clock
wires lighter (``clock_hub`` 500.6 against 528.4 fF, ``clock_spine_1`` 340.0
against 366.8 fF). Its older extraction engine and context settings kept the
same bias.

.. list-table:: Kit ECO at ss in func, stage by stage (ns)
   :header-rows: 1

   * - stage
     - configuration path, flow
     - configuration path, sign-off
     - limiter path, flow
     - limiter path, sign-off
   * - launch clock
     - 4.166
     - 4.312
     - 4.188
     - 4.259
   * - data cells
     - 11.139
     - 10.589
     - 11.195
     - 11.043
   * - data wires
     - 0.153
     - 0.146
     - 0.006
     - 0.006
   * - capture clock (12.626 + latency)
     - 16.411
     - 16.553
     - 16.413
     - 16.476
   * - uncertainty
     - -0.380
     - -0.380
     - -0.380
     - -0.380
   * - CPPR credit
     - +0.180
     - +0.187
     - +0.351
     - +0.358
   * - library setup
     - -0.620
     - -0.621
     - -0.636
     - -0.638
   * - slack
     - **+0.134**
     - +0.693
     - +0.358
     - **+0.508**

The configuration path (``decision_carrier[2]`` to ``active_clip_threshold[3]``)
is the flow's worst, with eleven nets of 5 to 17 pins whose extra capacitance
adds 0.55 ns of cell delay. The limiter path (``g_lane[1].limited_error[16]``
to ``limited_data1[31]``) is sign-off's worst, and there the bias costs 0.15 ns.
The lighter clock wires move launch and capture alike, so they cancel. The level
ECO shows the same: read with the flow's SPEF, sign-off's session gives +0.117
and +0.413 ns at ss. On the derivative of release 1.2 the gap is smaller (flow
+0.521, sign-off +0.605 ns), on a filter adder chain of low-fanout nets.

Limiter clock and the level ECO's skew
--------------------------------------

Every cell and load pin on the limiter register's clock path is the same in the
kit ECO and the level ECO, and so is the route of ``clock_hub``. Its wire
capacitance in sign-off's extraction still rises from 528.4 to 560.0 fF, with
coupling from 147.6 to 192.4 fF, to signal nets that the level ECO added or
routed again beside it (18.8 fF to ``net3257``, a rebuffered net, and 7.1 and
6.8 fF to two new load buffers' nets). The spines gain 12 to 46 fF the same way,
and the register's leaf was routed again 24 um longer. Every kept register moves
0.07 to 0.17 ns later in sign-off's view (mean 0.093 ns).

That shift does not make the skew. Among the registers that both layouts hold,
sign-off's spread goes only from 0.349 to 0.355 ns. The level ECO's 0.520 ns is
set by its new registers: ``u_filter.scaled_sample[6]`` at 3.895 ns, 0.115 ns
before the earliest kept register, and ``u_filter.pass_gain[5]`` at 4.415 ns,
0.049 ns after the latest.

The project's clock arrival check reads the flow's ``final_CORNER.spef``. Run
on sign-off's parasitics of the release 1.3 layouts it gives:

.. list-table::
   :header-rows: 1

   * - layout
     - core_clk spread at ss, flow's extraction
     - core_clk spread at ss, sign-off's extraction
   * - frozen block
     - 0.293 ns
     - 0.320 ns
   * - kit ECO
     - 0.329 ns
     - 0.367 ns
   * - level ECO
     - 0.463 ns
     - 0.546 ns, over the check's 0.5 ns

The level ECO's pass therefore rests on the lighter clock wires of the router's
extraction. The released layout does not change in this release, so the miss is
listed open in the README.

Fix
---

The released layouts keep their scripts, and their timing is only reported. The
derivative, whose layout is new in release 1.4, sets ``final_extraction
openrcx`` (``flow/vanderhoof_txm6/setup.tcl``): its finish writes the routed
DEF and extracts it with OpenRCX in an OpenROAD session of its own
(``flow/extract.tcl``), with the kit's typical cut resistances, and its final
timing, hand-off parasitics, timing views and clock arrival check all read that
extraction. Nothing in its placement, clock tree or routing reads the final
extraction, so its layout is unchanged by it. On the derivative's first layout
of release 1.4 the routed DEF was the same byte for byte before and after, and
the flow's final timing moved onto sign-off's:

.. list-table:: Derivative's first layout of release 1.4 (sign-off run build/signoff/vanderhoof_txm6 of that layout)
   :header-rows: 1

   * - figure
     - flow, router's extraction
     - flow, OpenRCX
     - sign-off
   * - setup at ss
     - +0.799
     - +0.940
     - +0.942
   * - hold at ss
     - +0.368
     - +0.309
     - +0.307
   * - setup at ff
     - +4.215
     - +4.218
     - +4.217
   * - hold at ff
     - +0.070
     - +0.045
     - +0.045

On that extraction, though, core_clk's arrivals spread 0.502 ns at ss (4.007 to
4.509 ns), over the clock arrival check's 0.5 ns, where the router's extraction
had read 0.387 ns. The earliest registers sat in the configuration banks, behind a root
that the balance's tolerance of 0.10 ns had left early, and the latest in the
filter's read indexes. With the tolerance at 0.05 ns
(``flow/vanderhoof_txm6/clock.tcl``) the balance evens the roots further, and the
spread falls to 0.471 ns. That is the layout of release 1.4 (runs, Derivative
with the output level).

``make timing-correlation`` tables the flow's timing of one finished layout at
every corner in func and shift beside sign-off's figures. It fails on a missing
report or figure, and on the derivative also on a row more than 50 ps apart; it
refused a layout without sign-off's report and one whose ss parasitics were the
ff corner's. On the release 1.3 layouts it gives:

.. list-table:: Flow minus sign-off, ns (release 1.3 run's layouts and sign-off reports)
   :header-rows: 1

   * - row
     - frozen block
     - kit ECO
     - level ECO
     - derivative of 1.2
   * - func setup at ss
     - -0.143
     - -0.374
     - -0.390
     - -0.083
   * - func hold at ss
     - +0.035
     - +0.058
     - +0.046
     - +0.004
   * - func setup at tt
     - +0.056
     - +0.067
     - +0.059
     - +0.004
   * - func hold at tt
     - +0.004
     - +0.004
     - +0.061
     - +0.007
   * - func setup at ff
     - +0.050
     - +0.049
     - +0.046
     - +0.024
   * - func hold at ff
     - +0.002
     - +0.004
     - +0.036
     - +0.004
   * - shift setup at ss
     - -0.179
     - -0.232
     - -0.075
     - +0.096
   * - rows over 50 ps, of 12
     - 5
     - 5
     - 5
     - 2

The router's extraction is optimistic for hold by up to 61 ps, so hold closed on
it keeps less margin at sign-off than the flow shows. Which of the two extractions
is nearer the silicon was not settled here. Sign-off's binds.

Not done
--------

* The released layouts keep the router's extraction in their flow, hand-off
  parasitics and own checks, since their scripts stay as released.
* Why the router's extractor weights short nets and vias more was not traced
  inside it.
* Why the router drew the limiter register's leaf again, with its pins
  unchanged, was not traced.
