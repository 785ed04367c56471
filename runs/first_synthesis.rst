First synthesis and the number of carriers
==========================================

The whole RTL was synthesized at the slow corner (ss_100C_1v60, 12.626 ns, 0.38 ns
uncertainty) with registers kept, once for each candidate value of
``NUM_CARRIERS``. The commands were ``make synth`` and ``make synth
DESIGN_PARAMETERS="NUM_CARRIERS 7"`` with its own build folder, both at commit
99afcf4 of the RTL.

.. list-table::
   :header-rows: 1

   * - carriers
     - cells
     - registers
     - slack estimate (ns)
   * - 8
     - 30,237
     - 6,632
     - +0.01
   * - 7
     - 29,996
     - 6,575
     - +0.13

The two differ by 241 cells (0.8%). The plan's rule keeps 8 carriers when the
difference is under 2%, so ``NUM_CARRIERS`` stays at 8. Six carriers would drop a
macro and is not a candidate.

The plan's estimate was about 36,000 cells, from unit estimates that added to
40,000. The measured count is 30,237, 16% under it. The main differences are
the polyphase filter (about 5,900 cells against 9,000) and the front end, while
the limiter lanes came out near their estimate at about 10,700. We correct the
plan's figure to the measured one rather than change the design.

The slack figures are synthesis's own estimate of the layout, not placed timing.
The worst paths of the estimate are in the limiter lanes.
