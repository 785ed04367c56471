Vanderhoof-TXM verification plan
================================

The block is verified at its ports against a bit-exact reference model. The
model (``model/``) is written from the plan and specification and the interface
note, and it produces the expected bursts of every testbench case. The
testbench (``tb/``) reads a stimulus file and an expected file for each run,
drives the ports, and compares every output in every cycle.

The six-carrier derivative ``vanderhoof_txm6`` is verified by the same
testbench and model. The model takes the number of carriers (``Block(records,
carriers=6)``), which sets the carrier slots, the release and the end of the
schedule, and makes packets for carriers 6 and 7 pass through the parser
without effect. The testbench takes the bench define ``TXM_SIX_CARRIERS``,
which the derivative's design file sets. It then instantiates
``vanderhoof_txm6`` as ``dut`` and the clock-gate check expects six settings
bank gates. The eight-carrier runs are unchanged.

Runs
----

The eight-carrier testbench has thirteen runs, selected by ``+test=NAME``. Each ends in
``BENCH PASS`` or ``BENCH FAIL``, and has a watchdog. The sign-off bench takes
at most twelve runs and may not reach inside the design, so it runs all but
``reset_phase``, and a second bench of the sign-off configuration runs
``reset_phase``, ``workload`` and ``enable`` with the clock-gate check (see
Checks).

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``workload``
     - eight carriers at 150 kHz in mixed modulations, six symbols of sustained traffic so both slot-grid macros are played, every sample compared, all three filter taps non-zero; prints ``FIGURE carrier_symbol_cycles N``
   * - ``settings``
     - settings changes of one carrier (width, modulation, clip threshold, EVM radii, reserved tones) with the ring full, at several points of its processing, tags in the past and the future, a second packet with the same tag, a packet waiting on another tag
   * - ``underrun``
     - late grid words, a grid header that arrives alone ahead of its payload, words that arrive between the load and the constraint passes, a grid for a played symbol after its load, a full ring that makes the stream wait
   * - ``enable``
     - carriers disabled and enabled in traffic, tails, enabling during tails, enabling after idle slots
   * - ``coefficients``
     - a coefficient packet during traffic (dropped), a load while all carriers are idle, a load cut by a header
   * - ``reset_core``
     - ``core_rst_n`` alone in mid-packet, in mid-traffic and after a filter pass has started, at the minimum length, a transfer in the first cycle after it ends
   * - ``reset_coder``
     - ``coder_rst_n`` alone in mid-packet, with the FIFO empty and full, at the minimum length, a reset in each cycle of a word's transfer between the clocks
   * - ``reset_both``
     - both resets together and overlapping, at the minimum length, a transfer in the first cycle after each ends
   * - ``reset_phase``
     - ``core_rst_n`` alone in mid-packet at eleven points of one ``coder_clk`` period, from 0.1 ns after the edge that takes a word to 0.1 ns before the next, at the minimum length, with the next header held on offer through the reset; prints the coder edge of the first transfer after each release
   * - ``strobe``
     - strobes early (during a schedule), late and missing, offset 0 and 1,023
   * - ``malformed``
     - bad sync, check, length, type fields and unused fields, payload words with bit 31 set, modulation code 3, stray payload words
   * - ``narrow``
     - widths of 8, 16 and 32 tones, 4-QAM, reserved tones 0 to 7, every burst type
   * - ``limits``
     - low clip thresholds and EVM radii, radius 0, saturation in the transforms and the filter

Six-carrier runs
~~~~~~~~~~~~~~~~

The derivative's bench has twelve runs, all in its design file, and the
sign-off command runs them. Their cases are named ``six_*``. Most follow an
eight-carrier run with the roles of carriers 6 and 7 moved to carriers 4 and 5,
and each also drives some event into the idle part of the symbol time, after
the sixth slot.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``six_workload``
     - six carriers at 150 kHz in mixed modulations over eight symbol times of
       33,000 cycles, every sample compared, ring positions 5 to 7 played
       (carriers 3 to 5 of position 5 lie in the second slot-grid macro), a
       replaced grid of carrier 3 at position 7 cut by a header, and
       ``FIGURE carrier_symbol_cycles N`` over the six bursts of the last
       symbol
   * - ``six_unserved``
     - grid and settings packets for carriers 6 and 7 in the traffic of
       carriers 0 to 5. Each gets two settings packets of different tags, which
       must not wait, a grid for the played symbol, a late grid and grids for
       every count that the ring takes. A grid for carrier 6 ten symbols ahead
       waits at its header for the release, with global settings and a grid for
       carrier 5 behind it. Carriers 0 to 5 run at widths of 8, 16 and 32 tones
       with reserved tones 2 to 7, every burst type and set ignored bits
   * - ``six_settings``
     - as ``settings``, with carrier 4 enabled from a future tag that headers
       of other tags follow, and a settings change of carrier 5 sent after the
       sixth slot
   * - ``six_underrun``
     - as ``underrun``, with the replaced grid of carrier 5 counting as absent
       from its second header, and a replacement for carrier 3 cut by a header
   * - ``six_enable``
     - as ``enable`` on carriers 0 to 5
   * - ``six_coefficients``
     - as ``coefficients``, with carriers 6 and 7 enabled by settings packets,
       which must not hold off a coefficient load
   * - ``six_reset_core``
     - as ``reset_core``, and a core reset at the minimum length in the idle
       part of the symbol time
   * - ``six_reset_coder``
     - as ``reset_coder``, with the FIFO full behind a waiting grid for carrier
       7, and a coder reset after the sixth slot with words offered during it
   * - ``six_reset_both``
     - as ``reset_both``
   * - ``six_strobe``
     - as ``strobe``: the strobe two edges after the end of the shorter
       schedule (``E + 23,586``) is accepted, where an eight-carrier schedule
       would still run
   * - ``six_malformed``
     - as ``malformed``, with bad lengths on grids for carrier 6, settings for
       carrier 7 cut after their first word and a grid for carrier 7 cut by a
       header
   * - ``six_limits``
     - as ``limits``, which used carriers 0 to 5 already, with grids for every
       carrier in all three symbols

We saw the six-carrier cases fail on the eight-carrier block (``six_strobe``,
``six_workload`` and ``six_unserved`` each stop at their first difference), and
``six_underrun`` failed on the derivative until the model made a replaced grid
absent from its second header, as the plan requires.

Case files
----------

The cases are made by ``tests/cases/generate.py`` from the model and are
committed with it. ``python3 tests/cases/generate.py`` writes every case, and
names given on its command line write those alone. The model change for the
derivative leaves every eight-carrier case byte for byte as it was. Each run ``NAME`` has ``tests/cases/NAME.stim`` and
``tests/cases/NAME.expect``, read with ``$readmemh``. Times are counted in
rising edges of ``core_clk`` from the start of the simulation (the first rising
edge is edge 1). Core edge ``n`` is at ``n`` x 12.626 ns and coder edge ``k`` at ``k`` x 20 ns. The
testbench asserts both resets at time 0 and releases them 1 ns after core edge
8.

``NAME.stim`` holds 96-bit records, one per line, ended by an ``END`` record:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 95:88
     - kind
   * - 87:64
     - argument
   * - 63:32
     - edge
   * - 31:0
     - data

.. list-table::
   :header-rows: 1

   * - kind
     - name
     - meaning
   * - 1
     - ``WORD``
     - offer ``data`` on ``cin`` at the first ``coder_clk`` edge after core edge ``edge``, and hold it until it is taken; words are offered in file order
   * - 2
     - ``STROBE``
     - ``sym_strobe`` is 1 for the one cycle that ends at core edge ``edge``
   * - 3
     - ``CORE_RESET``
     - ``core_rst_n`` falls ``argument`` ps after core edge ``edge`` and rises ``data`` ps later
   * - 4
     - ``CODER_RESET``
     - the same for ``coder_rst_n``
   * - 5
     - ``BOTH_RESET``
     - the same for both resets at once
   * - 6
     - ``FIGURE_WINDOW``
     - the sustained window for the throughput figure runs from core edge ``edge`` to core edge ``data``
   * - 255
     - ``END``
     - the run ends at core edge ``edge``

``NAME.expect`` holds 32-bit words: the number of bursts, then for each burst
the core edge at which ``smp_first`` is 1, a word ``{underrun, carrier[2:0]}``
in its low four bits, and 144 words ``{smp_i, smp_q}``.

``NAME.gates`` holds the windows of the clock-gate check, as 96-bit records of
the same layout ended by an ``END`` record. A window runs from core edge
``edge`` to core edge ``data``, and ``argument`` holds the unit in bits 7:0 and
a count in bits 23:8:

.. list-table::
   :header-rows: 1

   * - kind
     - name
     - the unit's gates in the window
   * - 1
     - ``CLOSED``
     - pass no edge
   * - 2
     - ``OPEN``
     - pass every edge
   * - 3
     - ``PASSES``
     - pass at least ``count`` edges
   * - 255
     - ``END``
     - ``edge`` is the last edge judged

.. list-table::
   :header-rows: 1

   * - unit
     - gates
   * - 0
     - ``u_parser_gate``, ``u_config_gate``, ``u_slot_grid_gate`` (front end)
   * - 1 to 6
     - ``u_scheduler_gate``, ``u_transform_gate``, ``u_mapper_gate``, ``u_limiter_gate``, ``u_filter_gate``, ``u_coef_gate``
   * - 8 + ``c``
     - ``u_config.g_bank[c].g_present.u_bank_gate``

The generator derives the windows from the events of the model and the work of
each unit (Vanderhoof-TXM plan and specification, section Clock gating). Events
that follow the stream's timing, such as words, settings writes and coefficient
writes, get six edges of doubt on each side, and core resets are left out.

Checks
------

At every core edge after reset the testbench checks the outputs against the
expected bursts: inside a burst every field, outside one ``smp_valid`` = 0 and
every other ``smp_*`` output 0. It fails on any mismatch, on a burst missing by
the end, and on its watchdog. The throughput figure is the largest spacing
between the ``smp_first`` edges of consecutive carriers' bursts in the sustained
window.

At every ``coder_clk`` edge the testbench fails if ``cin_ready`` is 1 while a
reset that fell before the edge is still low. After a core reset that is the
last reset to fall and to rise, it also fails unless the word on offer is taken
at the fifth, sixth or seventh ``coder_clk`` edge after the release, and prints
that edge (Vanderhoof-TXM interface, section Resets at the stream).

Assertions in the RTL cover the rules that the ports cannot show:

* write-back exactly seven cycles after a butterfly's read address,
* no bank port used twice in a cycle,
* no filter-state address written before its last read in a pass,
* no coefficient write during a filter pass,
* no read of a released ring position.

The butterfly latency is also measured by a short unit check of its own
(``tests/unit``), since the testbench does not reach inside the block.

Clock gates
~~~~~~~~~~~

The clock-gate check (``tb/txm_gate_check.sv``) binds a monitor to every
clock-gate cell of the design and a judge to the testbench. The monitors record
each edge that their gate passes. At the end of the run the judge maps every
gate to its unit by instance name, which holds in the RTL and in the flat
netlist that the mutant check simulates. It fails on a gate without a unit or a
unit without its gates, and holds each gate to the windows of ``NAME.gates``.
The check is listed in ``tb/bench.f``, so both simulator scripts run it in every
run of both designs, and it prints one line of totals. For the derivative it
takes six settings bank gates from the bench define, and its windows come from
the model at six carriers, with the engine and scheduler gates closed from the
end of the shorter schedule to the next strobe. A gate-level simulation of the sign-off
command flattens the cells away, so the check does not run there.

Input FIFO
~~~~~~~~~~

The FIFO's unit check runs twice. The first run uses the design's synchronizer
and makes 400 resets of either domain, both and overlapping, at random phases.
The second uses a stand-in synchronizer (``tests/unit/txm_sync_random_delay.sv``)
that delays each transition of each bit by a random 0 to 10 ns, the crossing
bound of the timing constraints, so the bits of a Gray pointer reach the other
side up to one edge apart. It makes 600 coder resets alone at random phases,
half of them with the FIFO drained and half with words in it. Both runs fail on
a stale word read after a reset, a word lost with no reset since it was
written, a word repeated or out of order, and a write to a full FIFO (the
FIFO's own assertion). A stand-in that holds bits back by a whole edge without
that bound fails the last check, because it can show a later step of the read
pointer before an earlier one, which the bound rules out.

Mutants that survive
--------------------

The mutant check of the sign-off command draws its mutants from the text of
each expression, so the RTL changes of release 1.1 (the constant register bits
taken out) drew new mutants in the lines they touched. In the sign-off run of
release 1.1, five of the 50 drawn survive both benches:

.. list-table::
   :header-rows: 1

   * - mutant
     - why the bench does not show it
   * - reset lost on the second flop of the FIFO's write-pointer synchronizer
     - the first flop is held at 0 in reset and the core clock copies it through before the read side leaves reset, which takes at least two core edges
   * - grid packet opened in any grid wait of the parser
     - differs only in the first cycle of a coder flush, when the flush has already cleared the word and done signals, so the ring ends in the same state
   * - reset lost on one stage of the filter's valid pipeline
     - the filter gate is open during reset, so that stage loads the cleared stage before it at the first reset edge
   * - bit 0 of the limiter's low radius product stuck at 0 (new in 1.1)
     - shows only for a vector exactly on an odd circle with a part of 16,384 or more, which the limiter never receives (see below)
   * - bit 31 of the butterfly's imaginary carry row stuck at 0 (new in 1.1)
     - the bit rises only for multiplicands of 24,700 or more, which the transforms never reach (see below)

We looked for inputs that show the two new survivors and found none within the
specification's numbers, so they stay as known weaknesses of the testbench:

* The radius square feeds only the compare ``M <= r*r``, and its bit 0 is bit 0
  of the radius. With the bit stuck at 0 an odd radius compares one lower, which
  changes a result only for a vector that lies exactly on the circle. The
  limiter then scales it by 32,767/32,768, and that returns the same vector
  unless one of its parts is 16,384 or more in magnitude. We checked every
  lattice point on every odd circle up to 16,385 with the model. The limiter's
  inputs never come near that. Over 750 carrier-symbols in the model (random
  and in-phase grids of every width, clip thresholds 0 to 65,535, radii 0 to
  65,535) the largest part of a limiter input was 12,718, and the in-phase
  64-QAM grid of 48 tones gives at most 12,885 after synthesis. Odd radii alone
  are therefore not enough, and ``limits`` already has odd thresholds (1 and
  65,535) and radii (1 and 65,535).
* The top carry that the mutant holds at 0 is bit 31 of the carry row, which
  only rises when the multiplicand of the imaginary product is 24,700 or more
  in magnitude (a scratch bit-exact copy of the Booth rows and carry-save
  tree, not kept in the project, swept
  over every twiddle, both directions and multiplicands from 14,000 to
  32,000). No multiplicand of 18,000 or less set it in 600,000 random draws.
  The transforms' multiplicands stay far below that, because the inverse
  transform combines at most four occupied bins before it starts to scale and
  the forward transform scales its first three stages. The largest in 450 of
  those carrier-symbols was 16,773.

We also built each mutant by hand on a copy of the RTL outside the repository
and ran the eight-carrier testbench on it (all thirteen runs). As expected,
every run passed with both mutants, while the same bit stuck at 1 in the
butterfly failed all thirteen runs (``workload`` at its first burst), so the
copy and the bit were the right ones. A test for either mutant would need inputs that the block
never receives, so none was added.

The clock-gate check of the second bench catches none of them. It does catch
the front-end clock-gate enable stuck at 1, which changes power only and so
survives the first bench.

With the second bench, 27 of the 30 mutants drawn over all modules (one more
proved equivalent) and 18 of the 20 in control logic (one more proved
equivalent) are caught. The design's own bench alone, which is what binds at a
release, catches 27 of 30 and 17 of 20 (85%), against bars of 26 and 14. Release
1.0 caught 29 of 30 and 17 of 20 by its own bench, so the mutants over all
modules are two fewer than at 1.0, which are the two new survivors above.

Six-carrier derivative
~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's function checks on the derivative's configuration
(``signoff run signoff/vanderhoof_txm6.toml --only bench,coverage,mutants``, the
twelve ``six_*`` runs and the second bench with the clock-gate check) gave the
figures below. Counts are by the design's own bench alone, which is what binds
at a release. With the second bench 27 of 30 mutants over all modules are
caught, since its clock-gate check catches the gate-enable mutant.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - bar
   * - bench
     - 12 of 12 runs pass, 12.0 s of simulation, ``carrier_symbol_cycles`` 3,888
     - goal 4,000
   * - lines
     - 99.6% (1,556 of 1,563)
     - 90%
   * - branches
     - 99.0% (611 of 617)
     - 90%
   * - mutants over all modules
     - 26 of 30 (two more proved equivalent)
     - 26
   * - mutants in control logic
     - 14 of 20 (one more proved equivalent)
     - 14

Both mutant counts sit on their bars. The first draw caught 25 and 13. The
cut replacement grid of carrier 3 at ring position 7 in ``six_workload`` and the
future tag of carrier 4 in ``six_settings`` were added for the two survivors
that a test could reach (the present mark of one ring position not cleared by
a new header, and the pending tag of bank 4 written by every header). The rest
survive:

.. list-table::
   :header-rows: 1

   * - mutant
     - why the bench does not show it
   * - every gate enable of the core held by the reset term
     - power only, which the clock-gate check of the second bench catches
   * - read enable of port 1 of the coefficient and second working-bank macro stuck at 1
     - the extra reads are never used
   * - ``smp_q`` never reset
     - it holds a sample only if a core reset cuts a burst, which the case
       format cannot express
   * - the filter's block rotation kept through an idle slot
     - the writer and the reader of the past blocks still agree, so the
       outputs do not change
   * - a slot start in the scheduler's first period
     - not traced
   * - a grid header read at the release taken with the old symbol count
     - the stream's timing is not fixed to the edge, so no case can place a
       header on the release edge

Known weaknesses
~~~~~~~~~~~~~~~~

* The derivative's mutant counts have no margin, so a new draw or an RTL
  change may take either below its bar.
* The derivative's second bench runs the clock-gate check on ``six_workload``,
  ``six_enable`` and ``six_reset_core``. It has no six-carrier case of core
  resets at phases across a coder period, whose front end is the eight-carrier
  block's.
* ``limits`` and ``six_limits`` saturate the filter (four samples each) but
  never the transforms. The model counts no transform saturation in any case,
  and by the bounds above the transforms cannot saturate on a mapped grid.
* Packets for carriers 6 and 7 show only through the stream's timing and
  through the outputs of carriers 0 to 5. A wrong write of their grids into the
  entries of carriers 0 to 5 is caught only where those entries are played
  afterwards.

