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

The eight-carrier testbench has sixteen runs, selected by ``+test=NAME``. Each ends in
``BENCH PASS`` or ``BENCH FAIL``, and has a watchdog. The sign-off bench takes
at most twelve runs and may not reach inside the design, so it runs all but
``reset_phase``, ``coefficients``, ``settings`` and ``reset_core``. The last three
are the first parts of the joined runs ``coefficient_window``, ``settings_banks``
and ``reset_core_fifo`` (see Six-carrier runs for joined runs). A second bench of
the sign-off configuration runs ``reset_phase``, ``workload`` and ``enable`` with
the clock-gate check (see Checks).

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``workload``
     - eight carriers at 150 kHz in mixed modulations, six symbols of sustained traffic so both slot-grid macros are played, every sample compared, all three filter taps non-zero; prints ``FIGURE carrier_symbol_cycles N``
   * - ``settings``
     - settings changes of one carrier (width, modulation, clip threshold, EVM radii, reserved tones) with the ring full, at several points of its processing, tags in the past and the future, a second packet with the same tag, a packet waiting on another tag
   * - ``settings_banks``
     - ``settings``, then nine steps, each after a core reset at the minimum length. The load of carrier 0 takes disabled settings from its pending bank while carrier 1 holds enabled settings of a later tag, so the load leaves every carrier idle. A coefficient header is taken on ``cin`` in each core cycle from 6 before that load decision to 2 after it and must be accepted. Carrier 2 is enabled behind the header, and its burst must use the new taps
   * - ``underrun``
     - late grid words, a grid header that arrives alone ahead of its payload, words that arrive between the load and the constraint passes, a grid for a played symbol after its load, a full ring that makes the stream wait
   * - ``enable``
     - carriers disabled and enabled in traffic, tails, enabling during tails, enabling after idle slots
   * - ``coefficients``
     - a coefficient packet during traffic (dropped), a load while all carriers are idle, a load cut by a header
   * - ``coefficient_window``
     - ``coefficients``, then 34 steps with every carrier idle, each after a core reset at the minimum length. A coefficient header is taken on ``cin`` in each core cycle from 10 before the first load decision of a schedule to 6 after it, first with no set valid and then behind a random set. Carrier 1 is enabled behind the header, and its burst must use the new taps
   * - ``reset_core``
     - ``core_rst_n`` alone in mid-packet, in mid-traffic and after a filter pass has started, at the minimum length, a transfer in the first cycle after it ends
   * - ``reset_core_fifo``
     - ``reset_core``, then settings that enable carrier 2 and global settings, which fill the FIFO's eight entries after both resets. Once they are taken, a core reset at the minimum length, 100 quiet core edges and a setup that enables carrier 7 alone, with grids for both. Carrier 2 must send no burst, so any word of the old packets used after the reset shows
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

The derivative has sixteen cases, named ``six_*``, and both simulator scripts
run every one. Most follow an eight-carrier run with the roles of carriers 6
and 7 moved to carriers 4 and 5, and each also drives some event into the idle
part of the symbol time, after the sixth slot.

The sign-off bench takes at most twelve runs, so the design file lists twelve,
and five of them are joined runs. ``six_reset_cut`` holds ``six_reset_core`` and
``six_reset_both`` as its first two parts, ``six_release`` holds
``six_underrun`` as its first, and ``six_coefficient_window`` holds
``six_coefficients``. ``six_reset_coder`` and ``six_strobe`` end with the parts
of ``reset_core_fifo`` and ``settings_banks``. The generator starts each later part on a
multiple of 10,000 core edges, where a core edge and a coder edge fall
together, with both resets asserted 5 ns before that edge and released 1 ns
after its eighth edge, as at the start of a run. Each part therefore sees the
two clocks at the same phase and gives the same bursts as its case alone. The
last schedule of a part runs out before the next part starts, and the
generator fails a joined run in which a word of one part is not taken before
the next part's reset.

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
   * - ``six_coefficient_window``
     - ``six_coefficients``, then the steps of ``coefficient_window``
   * - ``six_reset_core``
     - as ``reset_core``, and a core reset at the minimum length in the idle
       part of the symbol time
   * - ``six_reset_coder``
     - as ``reset_coder``, with the FIFO full behind a waiting grid for carrier
       7, and a coder reset after the sixth slot with words offered during it,
       then the FIFO part of ``reset_core_fifo`` with carrier 5 enabled after
       the core reset
   * - ``six_reset_both``
     - as ``reset_both``
   * - ``six_strobe``
     - as ``strobe``: the strobe two edges after the end of the shorter
       schedule (``E + 23,586``) is accepted, where an eight-carrier schedule
       would still run, then the bank steps of ``settings_banks``
   * - ``six_malformed``
     - as ``malformed``, with bad lengths on grids for carrier 6, settings for
       carrier 7 cut after their first word and a grid for carrier 7 cut by a
       header
   * - ``six_limits``
     - as ``limits``, which used carriers 0 to 5 already, with grids for every
       carrier in all three symbols
   * - ``six_reset_phase``
     - as ``reset_phase``
   * - ``six_reset_cut``
     - ``six_reset_core``, then ``six_reset_both``, then core resets at the
       minimum length that cut bursts 5 ns after a core edge: an underrun
       burst of carrier 5 after its first sample (the schedule before gives it
       past blocks, so its samples are not 0), a burst of carrier 2 after 61
       samples and one of carrier 4 after 143. Each is followed by a new setup,
       and the last schedule runs whole
   * - ``six_release``
     - ``six_underrun``, then six schedules of carrier 0 in which the grid for
       the next symbol comes from a header alone on the stream. Its transfer
       is timed to the strobe so that the first core edge after it comes 1 to
       6 edges before the release at ``E + 23,424``

From release 1.4 six of these runs end with a level part (see Derivative with
the output level). Their released parts keep bits 15:8 of word 1 at 0 and give
the bursts that they gave in release 1.2.

We saw the six-carrier cases fail on the eight-carrier block (``six_strobe``,
``six_workload`` and ``six_unserved`` each stop at their first difference), and
``six_underrun`` failed on the derivative until the model made a replaced grid
absent from its second header, as the plan requires.

Case files
----------

The cases are made by ``tests/cases/generate.py`` from the model and are
committed with it. ``python3 tests/cases/generate.py`` writes every case, and
names given on its command line write those alone. ``--out FOLDER`` writes
them into another folder, so that a copy can be compared with the committed
files. The model change for the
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
the core edge at which ``smp_first`` is 1, a word with ``{underrun,
carrier[2:0]}`` in bits 3:0 and the number of samples that a core reset leaves
of the burst in bits 15:8 (0 for a whole burst), and 144 words ``{smp_i,
smp_q}``, those after a cut written as 0. After the last sample that a cut
leaves, the testbench expects ``smp_valid`` = 0 and every other ``smp_*``
output 0, as outside a burst. The field is new in release 1.2.1 and is 0 in
every case file before it, so those files read as before.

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
at the fifth, sixth or seventh ``coder_clk`` edge after the release, the edges
that the interface gives at the bench's 50 MHz, and prints that edge
(Vanderhoof-TXM interface, section Resets at the stream).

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
pointer before an earlier one, which the bound rules out. Both runs take the
coder reset's flush through ``txm_flush_sync``, as the top does, and do not count
the word handed over at the edge where the flush is high, since the parser drops
it there.

Coder reset across the stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A zero-delay simulation shows every flop taking an asynchronous signal at the
same edge, so a third check (``tests/unit/txm_stream_flush_check.sv``) replaces
the synchronizer wrappers with stand-ins in which each flop whose input changed
within 10 ns before an edge takes the change at that edge or the next, drawn per
bit. The FIFO, the parser and the configuration are wired as in the top, with
the front-end clock gates. The check makes 600 coder resets, each within 160 ns
of the offer of the second-to-last word of a carrier settings, global settings
or coefficient packet, and fails on:

* a stale, repeated or unknown word at the parser, or more than nine words lost
  to one reset,
* a bank, radius, offset or tap committed with a wrong word, a cut packet
  committed, or a packet committed twice or never sent,
* configuration that changes without a commit,
* a whole packet lost although none of its words was among the last nine taken
  before the reset,
* the flush taken at a core edge other than the second or third after the reset.

On the RTL before the flush was registered, with the parser's flush register and
the FIFO's data enables taking the flush one edge before the valid and pointer
flops, it found stale and repeated payload words and wrong taps, settings and
global settings. With two further flush registers in the stand-in it fails on a
repeated word and a cut packet committed. With one further register it still
passes, because the parser drops the stale entry that the read side loads at the
third edge.

The synthesized netlist of each design is also held to the rule by
``scripts/check_reset_crossings.py`` (``make check-reset-crossings``, in CI). It
traces every flop cleared from an input port through the logic and fails where
such a signal reaches a flop's data, enable or clock pin other than the next
stage of its own synchronizer or the core domain's flush register. The netlist
of release 1.1 fails it on 55 pins. All 17 clock-gate enables take the core reset
through the gates' open-during-reset term, which the script reports and does not
judge, since the core reset clears every flop behind those gates that holds state, and the rest hold nothing that is read before it is written again.

Coefficient window
~~~~~~~~~~~~~~~~~~

A unit check of the configuration and the scheduler together
(``tests/unit/txm_coefficient_window_check.sv``) drives the configuration by its
parser-side inputs and the scheduler by its strobe, through clock gates on the
enables of the top. Each step starts from a core reset and gives one coefficient
header, at an edge from 6 before to 8 after the edge that first samples
``decision_valid``, for the decision of each carrier in turn. The scheduler takes
``active_valid`` one edge after that edge. A header counts as accepted when
``coef_valid`` is 0 from the header to the last tap, every tap is written and
``coef_valid`` is 1 after it, and as dropped when nothing is written and
``coef_valid`` keeps its value.

.. list-table::
   :header-rows: 1

   * - state at the decision
     - header accepted
   * - every carrier idle after a core reset, no set valid
     - at every edge
   * - every carrier idle, a set in place
     - at every edge
   * - every carrier idle after the decided carrier's two tail slots
     - at every edge
   * - decided carrier disabled, with pending settings that enable it and a due tag
     - before the decision only
   * - decided carrier enabled and then disabled, so the decision leaves a tail
     - at no edge
   * - decided carrier enabled with no set valid and then disabled, so the decision ends its last tail
     - from 3 edges after the decision

In the last case neither tail is processed, so the load leaves every carrier
idle. A header sampled up to 2 edges after the decision still reads the idle flag
from before the load, because the scheduler answers one edge after the decision
and registers the flag at the next.

Before the configuration judged a header on the state that the load leaves, the
RTL dropped a header sampled at the decision edge and at the two after it in each
idle case, and the check failed at 3 of 15 edges in each. The same RTL failed
``coefficient_window`` and ``six_coefficient_window`` at their first step whose
header was taken four cycles before the decision. The model test
``CoefficientWindowTest`` holds the model to the same rule at each edge from 4
before to 6 after the decision, and fails on a copy of the model that keeps
every carrier busy from a decision to its answer.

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
copy and the bit were the right ones.

For release 1.2.1 we tried to replace the sampled maxima above by a bound.
``scripts/survivor_bounds.py`` (``make survivor-bounds``) carries the largest
magnitude stage by stage from the worst grid, for every width, modulation and
burst type, with every data tone free over its constellation and the pilots and
sync tones at their levels. It runs the model on the grids that reach each
linear bound, at clip thresholds of 300 to 65,535 and radii of 0 and 65,535,
and fails where a model value exceeds its bound or a bound reaches its
threshold. ``tests/bounds/run_bad_grid.sh`` shows it refusing grids with doubled
points, pilots and sync tones. The bound closes only in part, so the target
fails, and it is not part of CI or the sign-off targets:

* Synthesis is linear, so each stage's input is bounded exactly by taking each
  tone at the constellation point that pushes it furthest, plus the rounding
  carried so far. The model meets these bounds within 9 LSB. The largest
  multiplicand is 14,322 (inverse stage 3) and the largest part at the first
  clip is 12,894, against 24,700 and 16,384.
* The clip scales each sample by a gain between 0 and 1 and never enlarges a
  part. The first forward transform is bounded through stage 3 by the corners
  of those gains and by the triangle inequality, and from stage 4 on through its
  output bins, each at most half the sum of its input bin and the root of the
  grid's energy (33,840 at 48 tones of 64-QAM). Its largest multiplicand is
  19,690 (stage 6), 5,010 under 24,700.
* The bound stops at the first constraint pass, whose error vector is also a
  limiter input. The same argument holds that error only to 19,854, over
  16,384, and a tone that leaves the pass to about 20,000, so a later inverse
  stage can reach the word width. From there on the bound is the word width.
* For clip thresholds of 15,684 or more no sample is clipped, the constraint
  error stays at 216, and the bound holds through all three iterations. The
  smallest margins are then 1,978 at the clip input of the third iteration and
  8,067 at the multiplicands.

From the first constraint pass on the bound is far from what the model does:
the largest constraint error on the worst grids is 3,950, and a search over
points, thresholds, radii and reserved tones found at most 6,129 at a
constraint input, 12,259 at a clip input and 16,567 at a multiplicand (inverse
stage 3 of the third iteration). No input that we found reaches either
threshold, so no case shows the mutants and both stay listed as survivors. They
are unreachable by proof only for thresholds of 15,684 or more. For lower
thresholds this rests on the search and the sampled maxima, and the item is not
closed.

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
(``signoff run signoff/vanderhoof_txm6.toml --only lock,design,bench,coverage,mutants``,
the twelve runs of the design file and the second bench with the clock-gate
check) gave the figures below on the case files of this note, and the
release 1.2.1 run gave the same. Counts are by the
design's own bench alone, which is what binds at a release. With the second
bench 28 of 30 mutants over all modules are caught, since its clock-gate check
catches the gate-enable mutant in ``six_reset_phase``.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - bar
   * - bench
     - 12 of 12 runs pass, 11.6 s of simulation, ``carrier_symbol_cycles`` 3,888
     - goal 4,000
   * - lines
     - 99.6% (1,557 of 1,564)
     - 90%
   * - branches
     - 99.0% (611 of 617)
     - 90%
   * - mutants over all modules
     - 27 of 30 (two more proved equivalent)
     - 26
   * - mutants in control logic
     - 15 of 20 (one more proved equivalent)
     - 14

The draw depends only on the RTL, so it is the draw of release 1.2, whose bench
caught 26 and 14. Three of its survivors were left alive by the bench rather
than by the design, and two of them now have a case that catches them:

.. list-table::
   :header-rows: 1

   * - mutant
     - caught by
     - how it shows
   * - ``smp_q`` never reset
     - ``six_reset_cut``
     - the register keeps the Q part of the last sample through the reset,
       where every ``smp_*`` output must be 0 from the fall on. The cut after
       the first sample of the underrun burst shows it at the next edge
   * - a grid header read at the release taken with the old symbol count
     - ``six_release``
     - a header that reaches the slot grid in the cycle of the release or the
       one before is decided one cycle later with the distance of the old
       count and the ring base of the new one. Its grid lands one ring
       position too far, so the next burst of carrier 0 is an underrun. Leads
       3 and 4 do this
   * - a slot start in the scheduler's first period
     - none
     - no input reaches it (below)

We also built these two mutants by hand on a scratch copy of the RTL and ran
all fifteen ``six_*`` cases on each in Verilator. With ``smp_q`` not reset
only ``six_reset_cut`` failed (Q of -382 where 0 was expected, at the edge
after the cut of the underrun burst), and with the stale distance only
``six_release`` failed (an underrun burst of carrier 0 at the schedule after
lead 3).

The scheduler enters its run state with period 0 at slot cycle 3,728, the
decision cycle. The slot cycle returns to 0 only together with a step of the
period, and the schedule ends at period ``NUM_CARRIERS + 1``, slot cycle 1, so
the run state never holds period 0 with slot cycle 0. ``slot_starting`` is
therefore the same with ``period != '0`` held at 1, and so is ``carrier_slot``,
which has the same term and is read only together with ``slot_starting``. The
mutant check's own proof stopped undecided at its depth limit. We proved the
invariant by induction with SymbiYosys (smtbmc on z3) on a scratch copy of
``txm_scheduler.sv`` at six carriers, with every input free: in the run state
the period is at most 7 and the slot cycle at most 3,887, period 0 holds only
slot cycles 3,728 and up, period 7 only slot cycles 0 and 1, and a slot start
comes only with a period of 1 or more. The same proof failed at step 97 on a
copy that enters the run at slot cycle 0. The scratch copy is not kept in the
project.

These mutants survive the design's own bench:

.. list-table::
   :header-rows: 1

   * - mutant
     - why the bench does not show it
   * - every gate enable of the core held by the reset term
     - power only, which the clock-gate check of the second bench catches
   * - read enable of port 1 of the coefficient and second working-bank macro stuck at 1
     - the extra reads are never used
   * - the filter's block rotation kept through an idle slot
     - the writer and the reader of the past blocks still agree, so the
       outputs do not change
   * - a slot start in the scheduler's first period
     - no input reaches it, by the proof above
   * - the transform's write valid never reset
     - it differs only from the fall of a core reset to the next edge, which
       the open gate passes during the reset. That gives at most one write of
       stale data into a working bank, and every bank is loaded anew before
       it is read
   * - the parser's open-grid term without its payload part
     - it takes away only the abort of an accepted grid whose payload a coder
       flush cuts. The flush already sends the rest of the packet to discard,
       and the next accepted header sets a new target, so the target that stays
       active writes nothing. The front-end gate loses that one enable term
   * - the transform's pass kind taken at every edge instead of at a pass start
     - the kind then differs only after a slot start without a pass, when the
       scheduler clears its kind and the idle transform takes it. The last pass
       of a slot, the 144-entry filter stream, has ended about ten cycles
       before, and no output depends on the kind of an idle transform

After the coefficient window change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL change that judges a coefficient header on the state that a load
leaves, and registers the coder reset's flush, drew new mutants. We ran the
mutant check of each configuration on that RTL before and after the runs
``settings_banks`` and ``reset_core_fifo`` and the parts that ``six_strobe`` and
``six_reset_coder`` gained. Counts are by the design's own bench:

.. list-table::
   :header-rows: 1

   * - design
     - all modules, before
     - all modules, after
     - control, before
     - control, after
   * - ``vanderhoof_txm``
     - 25 of 30
     - 26 of 30
     - 17 of 20
     - 17 of 20
   * - ``vanderhoof_txm6``
     - 27 of 30
     - 27 of 30
     - 14 of 20
     - 14 of 20
   * - ``vanderhoof_txm_eco2``
     - 25 of 30
     - 26 of 30
     - 15 of 20
     - 16 of 20

The bars are 26 and 14. The new mutant that the runs catch reads the decided
carrier's pending enable from carrier ``c`` + 1 in the cycle of the load
decision. It shows only where the two banks differ, so ``coefficient_window``,
with no pending bank behind the header, passes on it. In ``settings_banks`` the
load of carrier 0 takes disabled settings while carrier 1 holds enabled
settings, the mutant drops the header taken three cycles before the decision,
and the burst of carrier 2 is missing (core edge 168,463). That load leaves
every carrier idle, so the outcome is fixed for any header timing. All nine
steps pass on the RTL, as did single steps in each cycle from 10 before to 6
after the decision in a scratch run. The RTL before the change fails at the same step, and ``six_strobe`` fails
the same way on the derivative (core edge 148,463). The level ECO's sixteenth
control mutant was proved equivalent in the later run and is not caught by the
new runs.

These survive on the eight-carrier block and the level ECO:

.. list-table::
   :header-rows: 1

   * - mutant
     - why the bench does not show it
   * - the parser's abort of an accepted grid cut by a header taken away
     - the cut leaves the payload state, and grid words reach the ring only
       after the next accept, which sets a new target. An induction proof
       (SymbiYosys, abc pdr) of scratch copies of the parser and the slot grid,
       every input free, gave the same outputs with and without the term. The
       same proof holds for the grid-wait decision term of the control draw and
       the derivative's open-grid payload term. Only the front-end gate loses
       one cycle of hold
   * - reset lost on the second flop of the FIFO's write-pointer synchronizer
     - as in release 1.1: the core clock copies the cleared first flop through
       before the read side leaves reset. ``reset_core_fifo`` passes on it
   * - bit 31 of the butterfly's imaginary carry row, bit 0 of the limiter's
       low radius product, the filter's stage valid without its reset
     - as in release 1.1 (above)

``reset_core_fifo`` still holds the FIFO to the rule that no word taken before a
core reset is used after it. With the FIFO's assertion taken out, as the mutant
check does, a read side that keeps its pointers through a core reset and a
write side that keeps them through the core reset's flush each send a burst of
carrier 2 at core edge 103,593, where the eight-carrier and level runs expect
none. ``reset_core``, ``reset_both``, ``reset_coder`` and ``reset_phase`` pass
on both, and the RTL before the change passes ``reset_core_fifo``.

Level ECO
~~~~~~~~~

``vanderhoof_txm_eco2`` is verified by the same testbench, on the patched copy
of the RTL that ``make eco2-src`` writes. The model reads the level only for
this block (``Block(records, levels=True)``): bits 15:8 of carrier settings word
1 go to the pending bank with the other fields, the load copies them to the
active bank, and each new block is scaled once, ``(x * (256 - L) + 128) >> 8``
with a floor shift, before it is used as tap 0 and kept as a past block. The
other blocks take ``L`` as 0. Every case file of this note regenerates byte for
byte with the level option in the model, and no released eight-carrier case
sets bits 15:8 (``tests/model/test_model.py``, ``CaseLevelTest``, which refuses a
copy of ``settings.stim`` with bits 15:8 at 0x40).

.. list-table::
   :header-rows: 1

   * - case
     - what it covers
   * - ``level_carriers``
     - ``L`` = 0, 1, 128, 255, 7, 64, 200 and 254, a different level on each
       carrier, mixed widths, bits 30:16 of word 1 set at random, four symbols
   * - ``level_change``
     - steps by tag over three bursts (0 to 255, 255 to 0, 128 to 1 to 200,
       one burst with three levels), a tag in the past, a replacement under one
       tag, a packet during the carrier's own slot, a dropped packet of
       modulation code 3 with ``L`` = 255
   * - ``level_enable``
     - disables by packets with ``L`` = 0, 255, 0 and 254 (the tails keep the
       old level), enables during tails at a new level and after an idle slot,
       underrun bursts at a level, one at the load where the level changes
   * - ``level_reset``
     - core resets that cut bursts after 61 and 143 samples, a pending level
       that the reset must clear, and released samples after settings at
       ``L`` = 0
   * - ``level_limits``
     - the peak grids and hot taps of ``limits`` at ``L`` = 1 and 255, swapped
       at symbol 3; the filter still saturates at ``L`` = 1

Each level case fails on the released RTL at its first sample with a level,
and passes on the patched RTL. Thirteen misreadings of the level run through
the model (truncation, other roundings, a gain of ``255 - L``, another
carrier's level, scaling the burst instead of the block, and others) were each
seen by all five cases. That search was a scratch script and is not kept.

The sign-off bench of the level ECO runs ``workload``, the five level cases and
``settings_banks``, ``enable``, ``coefficient_window``, ``reset_core_fifo``,
``reset_both`` and ``limits``. A second bench runs ``reset_phase``, ``workload``, ``enable`` and
``level_carriers`` with the clock-gate check, and a third runs the other
released cases. ``make eco2-bench`` runs all twenty-one on the patched RTL in CI,
and ``make eco2-netlist-bench`` runs them four-state on the ECO's final netlist
in the team's simulator. The filter's unit check takes a random level on every
pass, changes the other carriers' levels at random times, and checks both
filter-state maps. ``tools/unit_level_scale.sh`` checks the scaling at every
sample and gain. Both refuse a scaling whose rounding constant is 0x8000 in
place of 0x8080, and the filter check refuses a gain taken by the scheduler's
carrier in place of the pass's.

The sign-off command's coverage and mutant checks on the level ECO's
configuration gave 99.6% of lines and 99.0% of branches. A first run, on the
patch with one scaling stage, caught 26 of 30 mutants over all modules and 16 of
20 in control logic by the design's own bench; one drawn mutant lay in the new
scaling, and ``level_carriers`` caught it. Its five survivors were those of the
eight-carrier release's draw: the two survivors of release 1.1, the
write-pointer synchronizer without its reset, the parser's grid-wait decision
and the filter's stage valid bits without their reset. The run that recorded
the final layout's figures, on the patch as released, caught 27 of 30 and 17 of
20, against bars of 26 and 14. Four of its mutants lie in the new logic: one in
the final add and one in the rows, which ``level_carriers`` catches, the select
register's load enable stuck at 1, which the proof shows changes no output, and
the level register's load enable stuck at 1, which survives. That register then
follows the bank of the pass's carrier in every cycle, which differs only where
that bank changes during its own carrier's pass. A bank changes only at its
carrier's load, which never falls in that carrier's filter pass (design review,
Level ECO review), so no input at the ports reaches it and no case can show it.
The other survivors are those of the eight-carrier release's draw. The ECO's final netlist passes all eighteen
cases four-state (``make eco2-netlist-bench``), and sign-off's gate-level runs
pass on it and on the patched synthesis.

Derivative with the output level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.4 ``vanderhoof_txm6`` is verified on the level patch's copy of
the RTL, and the model runs its six carriers with levels. The sign-off bench
takes no thirteenth run, so each level scenario is a further part of a released
run, started after both resets on a multiple of 10,000 edges like the other
joined parts. Every run of the design file stays, and the twelve took 23.9 s
together under the sign-off bench, against its 40 s.

.. list-table::
   :header-rows: 1

   * - run
     - level part
     - edges
   * - ``six_unserved``
     - ``L`` = 0, 1, 128, 255, 7 and 200 on carriers 0 to 5 at mixed widths,
       bits 30:16 of word 1 set at random, levels for carriers 6 and 7 that
       change nothing, four symbols
     - 120,000 to 244,184
   * - ``six_settings``
     - changes by tag over six symbols (0 to 255 and back, 128 to 1 to 200), a
       replacement under one tag, a packet during the carrier's own slot, a
       dropped packet of modulation code 3, compared with the model across each
       change
     - 120,000 to 310,184
   * - ``six_enable``
     - disables by packets at levels 0, 255, 0 and 254, enables during the tails
       and after an idle slot
     - 170,000 to 360,184
   * - ``six_release``
     - underrun bursts at a level, two of them at the load where the level
       changes
     - 270,000 to 361,184
   * - ``six_reset_phase``
     - core resets that cut bursts after 61 and 143 samples with levels set, and
       a pending level that the reset must clear
     - 90,000 to 285,654
   * - ``six_limits``
     - the peak grids and hot taps at ``L`` = 1 and 255, swapped at symbol 3,
       where the filter still saturates at ``L`` = 1
     - 120,000 to 310,184

The released part of each changed case was compared with the case file of
release 1.2: every stimulus line before the old end record, every expected
burst and every gate window up to the old last edge are the same, and the nine
cases without a level part regenerate byte for byte. With the model's level
option off, each host's first differing burst lies in its level part, so every
part fails on the released derivative. ``tests/model/test_model.py`` checks six
carriers with levels against the filter and the scaling computed directly, and
every six-carrier case file against the model; a copy that sends 129 for 128
and case files with one level bit flipped were each refused.

The level ECO's survivor, its level register's load enable stuck at 1, rests on
the rule that a carrier's active bank never changes between the level's load and
the end of that carrier's filter pass. ``tb/txm_level_bank_check.sv`` binds a
check into the configuration and the filter of both level designs, which fails
the run when the bank is copied in that window or the carrier's level differs
from the one loaded. It runs on every case of both designs on RTL, in both
simulator scripts, which fail a run whose log does not show the check, and in
the extra benches of both sign-off configurations. It is left out of the main
sign-off benches, which may not reach inside the block, and of netlist runs,
which lack the two modules. Sign-off's mutant runs simulate a flat netlist in
which the bind finds nothing, so there the check does not run.
``tests/level/run_bad_bank.sh`` copies the patched configuration so that a
settings write also copies the pending bank, and the check stops
``six_settings`` at carrier 2's bank copy in its own pass 13.

Known weaknesses
~~~~~~~~~~~~~~~~

* The derivative's mutant counts on the patched RTL are 27 of 30 and 14 of 20
  by its own bench (development run of release 1.4), one above the first bar
  and on the second, so a new draw may take the second below it. None of the
  survivors lies in the level logic: they are the coefficient and working-bank
  read flags stuck at 1, a filter rotation clear, the scheduler's period test,
  the transform's write valid without its reset, the pass carrier's load
  condition, the parser's grid route and the transform's pass start.
* ``six_release`` and ``six_enable`` end 39,000 and 40,000 edges short of the
  bench's last edge of 400,000, so a longer level part does not fit them.
* ``six_release`` catches the stale header distance only through the front
  end's latency, which the interface leaves open: the slot grid sees a header
  at the third core edge after the first core edge after its transfer, in the
  RTL and in zero-delay netlists. Its six leads give two edges of margin on
  either side. A front end faster or slower by more than that would still pass
  the case, without testing the mutant.
* Until this release the interface note did not say what the sample port shows
  when a core reset cuts a burst. It now gives the plan's rule (Vanderhoof-TXM
  plan and specification, section Resets) in its section Output timing: a core
  reset clears every output as soon as it is asserted, so the samples at the
  edges before the fall stand and every ``smp_*`` output is 0 from the fall on.
  ``six_reset_cut`` expects exactly that. The model cuts the burst the same way
  and refuses a cut whose fall lies within 1 ns of a core edge, where the note
  allows either outcome.
* The derivative's second bench runs the clock-gate check on ``six_workload``,
  ``six_enable``, ``six_reset_cut`` and ``six_reset_phase``.
  ``six_reset_core``, ``six_reset_both`` and ``six_underrun`` reach the
  sign-off bench only as parts of joined runs. Run alone, they are run by the
  two simulator scripts.
* ``limits`` and ``six_limits`` saturate the filter (four samples each) but
  never the transforms. The model counts no transform saturation in any case.
  The bound of section Mutants that survive excludes it up to the first
  constraint pass, and in every iteration for clip thresholds of 15,684 or
  more. Past that pass at lower thresholds the bound reaches the word width,
  so saturation there is not excluded, only unseen.
* The two survivors of release 1.1 are unreachable by proof only for clip
  thresholds of 15,684 or more. For lower thresholds the bound does not close
  and ``make survivor-bounds`` fails.
* The level ECO's mutants stand near their bars. Release 1.3's development run
  caught 27 of 30 and 17 of 20 by its own bench, and the release 1.5
  development run, on the new layout, 27 and 17 in all but 26 and 15 by the
  design's own bench alone (bars 26 and 14), so a new draw or an RTL change may
  take the first below it.
* No model run measures EVM or noise against the level. The plan states the
  steps in dB, and the usable depth is left to the coder.
* Packets for carriers 6 and 7 show only through the stream's timing and
  through the outputs of carriers 0 to 5. A wrong write of their grids into the
  entries of carriers 0 to 5 is caught only where those entries are played
  afterwards.

