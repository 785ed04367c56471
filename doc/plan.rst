Vanderhoof-TXM plan and specification
=====================================

Vanderhoof-TXM is the transmit modulator of our TETRA base-station modem. It
serves up to eight TEDS carriers. The channel coder sends it slot-grid words
and configuration packets on one 32-bit valid/ready stream. For every
carrier-symbol the block maps the grid onto 128 tones, synthesizes it with an
inverse transform, reduces its crest factor with three clip-and-filter
iterations and sends the block through a three-tap polyphase filter to the
up-converter, as a burst of 144 samples.

The block is built flat on sky130hd at 79.2 MHz with nine SRAM macros. The one
sign-off level is ``vanderhoof_txm``. The kit-update ECO is signed off as
``vanderhoof_txm_eco``.

This document is the specification. The ports and the registers that can be
reached through the stream are tabulated in the interface document
(Vanderhoof-TXM interface, all sections). Where the two disagree, this document
wins and the other is corrected.

Rates and sizes
---------------

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - core clock
     - 79.2 MHz, 12.626 ns
     - specification
   * - symbol rate
     - 2,400 symbols/s
     - TEDS
   * - cycles per symbol
     - 33,000
     - 79.2 MHz / 2,400
   * - carriers
     - ``NUM_CARRIERS`` = 8
     - sizing rule below
   * - cycles per carrier-symbol available
     - 4,125
     - 33,000 / 8
   * - carrier slot length (used)
     - 3,888
     - pass table below
   * - transform size
     - 128 points
     - 345.6 kS/s / 2.7 kHz
   * - output samples per carrier-symbol
     - 144
     - 345.6 kS/s / 2,400
   * - data-capable tones
     - 48 at most, 12 grid words
     - 150 kHz carrier, four points a word

The throughput target is 4,000 cycles per carrier-symbol. The slot of 3,888
cycles leaves 112 cycles under it and 237 under the share of 4,125.

Each carrier's 345.6 kS/s is met on average over the symbol. A carrier-symbol
leaves as a burst of 144 samples on consecutive cycles, and the up-converter
buffers the burst.

``NUM_CARRIERS`` sets the number of configuration banks and carrier slots. The
filter-state memory has four macros at seven or eight carriers, so the block
keeps nine macros. Six carriers need three (see Derivative: six carriers).
``NUM_CARRIERS`` is set once, after the first synthesis, to 7 or 8, and
a cell difference under 2% between the two keeps 8. The first synthesis gave
30,237 cells at 8 carriers and 29,996 at 7, a difference of 0.8%, so
``NUM_CARRIERS`` is 8. The block's size is therefore about 30,000 cells and nine
SRAMs, not the 36,000 first estimated (Runs, First synthesis and the number of
carriers).

Stream format
-------------

Every stream word is 32 bits. Bit 31 marks a header word (1) or a payload word
(0). A packet is one header word followed by exactly the number of payload
words that its length field gives.

Header word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - value
   * - 31
     - mark
     - 1
   * - 30:28
     - sync
     - 3'b101
   * - 27:26
     - type
     - 0 grid, 1 carrier settings, 2 global settings, 3 coefficients
   * - 25:23
     - carrier
     - grid and carrier settings, else 0
   * - 22:17
     - symbol count
     - grid and carrier settings, else 0
   * - 16:15
     - burst type
     - grid, else 0
   * - 14:4
     - length
     - 12 grid, 2 carrier settings, 4 global settings, 432 coefficients
   * - 3:0
     - check
     - XOR of the seven nibbles in bits 31:4

A header is valid when its mark, sync, check and length are right for its type,
and the fields that its type does not use are zero. Words that are not a valid
header are dropped one by one until a valid header arrives. A payload word with
bit 31 set ends the packet early. The packet is then dropped whole and that word
is examined as a header. Because payload words never carry bit 31, no payload
word can be taken for a header, whatever packet it came from. Payload bits
outside their packet's fields are ignored.

A packet takes effect only when its last payload word has been accepted. A
packet that is cut short, by a header or by a reset, has no effect, with the one
exception of coefficient packets (see Coefficients).

Grid packets
~~~~~~~~~~~~

A grid packet carries the points of one carrier-symbol. Payload word ``w`` (0 to
11) holds the points of positions ``4w`` to ``4w+3``, point ``f`` of the word in
bits ``8f+5:8f``. Bits ``8f+7:8f+6`` are ignored. The header gives the carrier,
the burst type and the symbol count (modulo 64) of the symbol that plays it.

Carrier settings packets
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 15:0
     - clip threshold ``T``, unsigned
   * - 1
     - 1:0
     - width: 0 for 8 tones (25 kHz), 1 for 16 (50 kHz), 2 for 32 (100 kHz), 3 for 48 (150 kHz)
   * - 1
     - 3:2
     - modulation: 0 for 4-QAM, 1 for 16-QAM, 2 for 64-QAM; 3 makes the packet invalid, and it is dropped
   * - 1
     - 6:4
     - reserved tones ``R`` at each edge, 0 to 7
   * - 1
     - 7
     - enable

The symbol count in the header is the tag: the settings apply from the first
load of that carrier for a symbol whose count is at or after the tag (see
Configuration banks).

Bits 15:8 of word 1 carry a per-carrier attenuation in ``vanderhoof_txm_eco2``
and, from release 1.4, in ``vanderhoof_txm6`` (see Level ECO: per-carrier output
level). The frozen block and the kit ECO ignore them, and a coder must leave them
at 0 there.

Global settings packets
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 15:0
     - EVM radius for 4-QAM, unsigned
   * - 1
     - 15:0
     - EVM radius for 16-QAM
   * - 2
     - 15:0
     - EVM radius for 64-QAM
   * - 3
     - 9:0
     - output offset, 0 to 1,023 core cycles

Coefficient packets
~~~~~~~~~~~~~~~~~~~

Payload word ``j`` (0 to 431) holds prototype tap ``h[j]`` in bits 15:0, signed,
with 32,768 standing for 1.0. One tap is sent per word so that bit 31 stays
free.

Configuration banks
-------------------

Each carrier has a pending and an active settings bank. A carrier settings
packet is written to the pending bank with its tag. If the pending bank already
holds settings with the same tag, the new packet replaces them. If it holds a
different tag, the stream waits at the header until that bank has been taken
into use, so settings are never lost and never applied early.

At the load of carrier ``c`` for symbol ``S`` (see Schedule), a pending bank
whose tag ``t`` satisfies ``(S - t) mod 64 < 32`` is copied into the active bank
and emptied. The active bank holds until the next such copy, so the settings of
a carrier-symbol are fixed from its load to the end of its filter pass. A tag in
the past therefore takes effect at the next load.

The EVM radii take effect at the next carrier load after the packet. The output
offset is held as pending and becomes active at the next accepted strobe.

After a core reset every active and pending bank is empty: every carrier is
disabled with width 0, modulation 0, ``T`` = 0 and ``R`` = 0, the radii and the
offset are 0, and the coefficient set is not valid.

Coefficients
------------

A coefficient packet is accepted only while every carrier is idle: disabled in
its active bank, with no tail slot left (see Enable and disable), and with no
processed slot whose filter pass has not ended. Otherwise the whole packet is
read and dropped. A header read while a load is being decided is accepted only
if every carrier is idle both before that load and after it. Once accepted, the
set is marked not valid at the header, each tap is written as it arrives, and
the set is valid again after the last tap. A set cut by a reset or a header stays not valid. No carrier-symbol
is processed while the set is not valid, so every burst uses one complete set.
Because an accepted packet needs every carrier idle, a coefficient write never
meets a filter pass.

Slot-grid ring and symbol count
-------------------------------

The block counts symbols with a 6-bit symbol count ``S``, which is 0 after a
core reset and steps at each release (see Schedule). The ring has ten positions.
A grid packet for carrier ``c`` with count ``k`` has the distance
``d = (k - S) mod 64``, decided when its header is read:

* ``d`` from 1 to 9: it is written to the ring.
* ``d`` = 0: it is written if the load of carrier ``c`` for symbol ``S`` has not
  yet been decided, and dropped otherwise.
* ``d`` from 10 to 31: the ring is full for it. The stream waits at the header
  until a release brings ``d`` under 10.
* ``d`` from 32 to 63: the grid is late and dropped.

A second packet for the same carrier and count replaces the first, so the grid
is absent from the second header until its last word. A grid is present for a
load when all 12 of its words have been written before the load is decided, so
a packet whose header comes before the decision and whose last word comes after
it counts as absent. The ring keeps a
symbol until its release, which follows the last constraint pass of the last
carrier slot, so the mapper never reads a released position. A grid write and a
mapper read never meet on one word, because a grid for the symbol being played
is dropped once its load has been decided.

Grid mapping
------------

Tones and classes
~~~~~~~~~~~~~~~~~

The width gives ``W`` tones (8, 16, 32 or 48) and ``H = W/2``. Position ``p``
(0 to ``W``-1) lies on bin ``p - H`` if ``p < H`` and on bin ``p - H + 1``
otherwise, so the carrier occupies bins -``H`` to -1 and 1 to ``H``. Bins run
from -64 to 63, and bin ``k`` is stored in entry ``k mod 128`` of the spectrum.
Points of positions ``W`` to 47 are ignored.

Each bin has one class:

* occupied bins (-``H`` to -1 and 1 to ``H``) are data, pilot or sync tones,
  by position and burst type,
* reserved bins are the ``R`` bins on each side just outside the occupied band
  (-``H-R`` to -``H``-1 and ``H``+1 to ``H+R``),
* every other bin, DC included, is unused.

Burst types set the tone of each occupied position:

.. list-table::
   :header-rows: 1

   * - burst type
     - name
     - pilot positions
     - sync positions
     - data positions
   * - 0
     - normal
     - ``p mod 8 = 0``
     - none
     - the rest
   * - 1
     - sync
     - ``p mod 8 = 0``
     - ``p`` odd
     - the rest
   * - 2
     - dense
     - ``p mod 4 = 0``
     - none
     - the rest
   * - 3
     - training
     - every position
     - none
     - none

The coder knows where a symbol sits in the slot and chooses its burst type.

Values
~~~~~~

A pilot is ``(2346, 2346)`` if the number of ones in ``p`` is even and
``(-2346, -2346)`` otherwise. A sync tone is ``(3318, 0)`` if bit ``p >> 1`` of
the constant 24'hB38E5D is 0 and ``(-3318, 0)`` otherwise.

A data point ``v`` (6 bits) is Gray-coded per axis. Gray code ``g`` of ``n``
bits decodes to ``b = g ^ (g >> 1) ^ (g >> 2)`` and the level is
``2b - (2^n - 1)``.

.. list-table::
   :header-rows: 1

   * - modulation
     - I code
     - Q code
     - step ``A``
   * - 4-QAM
     - ``v[1]``
     - ``v[0]``
     - 2,346
   * - 16-QAM
     - ``v[3:2]``
     - ``v[1:0]``
     - 1,049
   * - 64-QAM
     - ``v[5:3]``
     - ``v[2:0]``
     - 512

The value is ``(A * levelI, A * levelQ)``. The steps give the three modulations
nearly equal mean power.

The loaded grid ``X0`` holds these values on occupied bins and zero on reserved
and unused bins. A grid that is absent at its load, and every tail slot, loads
``X0`` = 0 on every bin and takes burst type 0 for the classes.

Processing of one carrier-symbol
--------------------------------

All samples are complex with 16-bit signed parts. ``sat16`` clamps to -32,768 to
32,767. ``>>`` is an arithmetic shift, so it rounds towards minus infinity, and
every rounding adds half an output step first.

The chain is: load ``X0``, inverse transform, then three times clip, forward
transform, constrain and inverse transform, then the polyphase filter.

Twiddles
~~~~~~~~

For ``t`` = 0 to 63, ``C[t] = floor(16384 cos(2 pi t / 128) + 0.5)`` and
``S[t] = floor(16384 sin(2 pi t / 128) + 0.5)``.

Inverse transform
~~~~~~~~~~~~~~~~~

Decimation in time, with the spectrum in bit-reversed order in and the time
block in natural order out. The input entry ``i`` holds bin ``bitrev7(i)``. For
stage ``s`` = 0 to 6, ``h = 2^s``, and butterfly ``b`` = 0 to 63 pairs
``i = ((b >> s) << (s+1)) | (b & (h-1))`` with ``j = i + h`` and uses
``t = (b & (h-1)) << (6-s)``. With ``a = x[i]`` and ``b = x[j]``::

    pr = br*C[t] - bi*S[t]          pi = br*S[t] + bi*C[t]
    x[i] = sat16(((a << 14) + p + 2^(13+q)) >> (14+q))
    x[j] = sat16(((a << 14) - p + 2^(13+q)) >> (14+q))

per part, where ``q`` is 0 for stages 0 to 2 and 1 for stages 3 to 6. The
inverse transform therefore computes ``x[n] = (1/16) sum X[k] exp(+j 2 pi n k /
128)``.

Forward transform
~~~~~~~~~~~~~~~~~

Decimation in frequency, natural order in and bit-reversed order out. For stage
``s`` = 0 to 6, ``h = 64 >> s``, ``m = 6 - s``, and butterfly ``b`` pairs
``i = ((b >> m) << (m+1)) | (b & (h-1))`` with ``j = i + h`` and uses
``t = (b & (h-1)) << s``. With ``A = a + b`` and ``D = a - b`` per part (17
bits)::

    x[i] = sat16((A + q) >> q)
    pr = Dr*C[t] + Di*S[t]          pi = Di*C[t] - Dr*S[t]
    x[j] = sat16((p + 2^(13+q)) >> (14+q))

where ``q`` is 1 for stages 0 to 2 and 0 for stages 3 to 6. The forward
transform computes ``X[k] = (1/8) sum x[n] exp(-j 2 pi n k / 128)``, so a round
trip has unit gain.

Limiter
~~~~~~~

``limit(v, r)`` scales the vector ``v`` to magnitude ``r`` if it is longer::

    M = vI*vI + vQ*vQ                      (unsigned, 32 bits)
    if M <= r*r: return v
    z = leading zeros of M in 32 bits;  e = z & ~1
    N = (M << e) mod 2^32;  idx = N >> 26;  frac = (N >> 20) & 63
    rs = RS[idx] - (((RS[idx] - RS[idx+1]) * frac) >> 6)
    P = r * rs                             (unsigned, 32 bits)
    n = 15 - e/2
    g = (P + 2^(n-1)) >> n  if n > 0,  else P
    g = min(g, 32767)
    return (sat16((vI*g + 2^14) >> 15), sat16((vQ*g + 2^14) >> 15))

``RS[i] = floor(16384 sqrt(64 / i) + 0.5)`` for ``i`` = 16 to 64, so
``RS[16]`` = 32,768 and ``RS[64]`` = 16,384. ``g`` is the gain ``r/|v|`` with
32,768 standing for 1.0.

Clip pass
~~~~~~~~~

Every time sample becomes ``limit(x[n], T)`` with the carrier's clip threshold.

Constraint pass
~~~~~~~~~~~~~~~

Every bin of the spectrum ``X`` becomes, by its class:

* data: ``sat16(X0 + limit(sat16(X - X0), r))``, part by part around the
  original point, with ``r`` the EVM radius of the carrier's modulation,
* pilot or sync: ``X0``, which zeroes their clipping error,
* reserved: ``X``, unchanged,
* unused: 0.

Polyphase filter
~~~~~~~~~~~~~~~~

Let ``x_m`` be the time block after the last inverse transform of carrier-symbol
``m`` of a carrier, and ``h`` the prototype. Output ``n`` (0 to 143) of the
burst is, per part::

    acc = sum over k = 0, 1, 2 of h[144k + n] * x_(m-k)[(n + 16k) mod 128]
    y[n] = sat16((acc + 2^14) >> 15)

``x_(m-1)`` and ``x_(m-2)`` are the blocks of this carrier's slot in the one and
two schedules before. A past block counts as zero if it was cleared by a core
reset, or if any slot of this carrier since that block was not processed.

Schedule
--------

``sym_strobe`` is sampled on the rising edge of ``core_clk``. A strobe event is
an edge ``E`` at which it is 1 after 0 at the edge before. The event is accepted
when no schedule is running, and ignored otherwise. An accepted strobe makes the
pending output offset ``O`` active and starts a schedule.

The schedule runs ``NUM_CARRIERS`` carrier slots back to back, one per carrier
in index order. Counted in edges of ``core_clk`` after ``E``:

.. list-table::
   :header-rows: 1

   * - event
     - edge
   * - load of carrier ``c`` decided
     - ``E + 96 + O + 3888c``
   * - slot of carrier ``c`` starts
     - ``E + 256 + O + 3888c``
   * - first sample of carrier ``c``'s burst (``smp_first`` = 1)
     - ``E + 4000 + O + 3888c``
   * - filter pass of carrier ``c`` ends, as the next slot starts
     - ``E + 4144 + O + 3888c``
   * - release of symbol ``S`` (``S`` steps)
     - ``E + 31200 + O``
   * - end of schedule
     - ``E + 31360 + O``

A sample "at edge ``n``" is the value that a register clocked by ``core_clk``
sees at edge ``n``. A strobe event at an edge up to the end of the schedule is
ignored. With ``O`` at most 1,023 a schedule ends within 32,383 cycles, under
the symbol time of 33,000.

At the load of carrier ``c`` the active bank is updated, and the slot is decided:

* processed, if the carrier is enabled or has a tail slot left, and the
  coefficient set is valid,
* otherwise idle: no burst, the engine's clocks stay gated, and the carrier's
  past blocks are cleared.

A processed slot of an enabled carrier loads its grid if the grid is present and
zeros otherwise, and in the second case its burst is marked underrun. A grid that
arrives after the decision no longer counts for that symbol, so the zeros are
used in every pass of the slot.

Inside a slot the passes run at fixed times, so that every burst stands at a
fixed offset from the strobe:

.. list-table::
   :header-rows: 1

   * - pass
     - window (cycles)
     - work
   * - synthesis inverse transform
     - 464
     - 448 butterflies, 7-cycle loop
   * - clip, three times
     - 88
     - 64 pairs, two limiter lanes
   * - forward transform, three times
     - 456
     - 448 butterflies
   * - constraint, three times
     - 88
     - 64 pairs, two limiter lanes
   * - inverse transform, three times
     - 456
     - 448 butterflies
   * - polyphase filter and output
     - 160
     - 144 samples
   * - total
     - 3,888
     -

The load of the next carrier runs during the filter window of the current one,
on the other port of the working banks.

Enable and disable
~~~~~~~~~~~~~~~~~~

A carrier whose active bank changes from enabled to disabled at a load gets two
tail slots: that slot and the next are processed with ``X0`` = 0, so the tails
of its last two blocks go out, and its slots are idle after that. Tail bursts
are not marked underrun. A carrier enabled again during its tail slots keeps its
past blocks. A carrier enabled after an idle slot starts with zero past blocks.
A tail slot counts even while the coefficient set is not valid, and is then idle.

Output
~~~~~~

During a burst ``smp_valid`` is 1 for 144 consecutive cycles, ``smp_first`` is 1
on the first, ``smp_carrier`` gives the carrier, ``smp_underrun`` is 1 on every
sample of an underrun burst, and ``smp_i`` and ``smp_q`` carry ``y[n]``. While
``smp_valid`` is 0 every other ``smp_*`` output is 0.

Resets
------

``core_rst_n`` and ``coder_rst_n`` are active low, asserted asynchronously and
released through two-flop synchronizers in their own domains. Each also reaches
the other domain as a flush. The core reset's flush synchronizer in the coder
domain is of the same kind, and the write side of the input FIFO takes its output
through clear pins, as it takes its own reset. The coder reset's flush
synchronizer in the core domain clears its first stage at once and sets its
output register at the next ``core_clk`` edge. That register alone holds the read
side of the FIFO and the parser in a synchronous flush, so every flip-flop that
it drives takes the flush at the same edge. ``cin_ready`` is 0 while either reset
or either flush is active.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
   * - ``core_rst_n``
     - the schedule, ``S``, both settings banks of every carrier, radii, offset,
       coefficient valid, the ring's present marks, every past block, the
       parser, both sides of the FIFO (the coder side by its flush), all outputs
     - memory contents (never read before rewritten)
   * - ``coder_rst_n``
     - both sides of the FIFO (the core side by its flush), the parser
     - the schedule, ``S``, settings, coefficients (unless the reset cuts a
       coefficient packet, which leaves the set not valid), the ring, past
       blocks, outputs
   * - both
     - everything that either clears
     -

A packet cut by either reset is lost whole, because the parser drops words up
to the next valid header. No stale FIFO entry reaches the parser after a coder
reset. The read side and the parser act on the flush at the second or third
``core_clk`` edge after ``coder_rst_n`` falls, and on the cleared write pointer
at the third or fourth, and the parser drops the word on offer at the edge where
it takes the flush.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Every flip-flop that holds state clears asynchronously with the reset of its own
domain, and the write side of the FIFO also with the core reset's flush, so a
reset acts there as soon as it is asserted. The one exception is the first stage
of the core domain's flush synchronizer, which only ``coder_rst_n`` clears and
which holds 1 from the first ``core_clk`` edge of a core reset. The coder reset
acts on the read side of the FIFO and the parser through the synchronous flush,
within three ``core_clk`` edges. The length is set by the slowest clock that
must see it: each synchronizer must take at least one edge with the
reset low so that its chain is full when the reset is released, and the handshake
on ``cin`` must be seen stalled by the coder. We therefore specify each reset at
three cycles of the slower clock in the mode: 60 ns in ``func`` with ``coder_clk``
at 50 MHz (20 ns), and 120 ns in ``shift``. The first transfer after a reset can be
made at the first ``coder_clk`` edge at which ``cin_ready`` is 1, and a strobe is
accepted from the third ``core_clk`` edge after ``core_rst_n`` rises, and
``sym_strobe`` must not be 1 at both the second and the third edge.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - use
   * - ``core_clk``
     - 12.626 ns
     - 40 ns
     - everything but the write side of the FIFO
   * - ``coder_clk``
     - 20 ns
     - 40 ns
     - the write side of the FIFO and its reset logic

The clocks are asynchronous. The only crossings are the FIFO's Gray pointers,
its words (read under a synchronized pointer) and the resets. There are two
modes, ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift`` (both 1). Full
scan has eight chains: chain 0 holds the ``coder_clk`` flip-flops and chains 1
to 7 the ``core_clk`` flip-flops, balanced to within one. ``test_mode`` bypasses
the reset synchronizers that drive clear pins, and ``scan_en`` drives the test
enable of every clock gate. There is no multicycle or false path inside a clock.

``coder_clk`` runs at 50 MHz or slower and may stop between transfers, but both
clocks run while either reset is low, and each reset lasts at least three cycles
of the slower clock.

Clock gating
~~~~~~~~~~~~

Clock gates sit in front of every unit and of each carrier's settings banks.
Only the input FIFO runs ungated, since it watches its pointers on both clocks.
The engine's gates (transform, limiter, filter, mapper) open only for the passes
of processed slots, so an idle carrier keeps its time with its gates closed.

A gate passes every edge at which its unit works and no edge at which it is
idle. The work of each unit is given below, with ``E`` an accepted strobe, ``D``
the load decision of a carrier and ``S = D + 160`` the start of its slot (see
Schedule). Every gate is open during a core reset.

.. list-table::
   :header-rows: 1

   * - gate
     - edges at which the unit works
   * - scheduler
     - from a strobe to the edge after the end of the schedule that it starts
       (``E`` to ``E + 31,361 + O``), and an ignored strobe's edge and the next
   * - transform, mapper
     - processed slot: from ``D + 3``, where its load starts, to ``S + 3,888``
   * - limiter
     - the 88 edges after the start of each clip and constraint pass of a
       processed slot
   * - filter
     - processed slot: from ``S + 3,732``, after its start pulse, to
       ``S + 3,888``. Idle slot: ``S + 1`` to ``S + 4``, which clear the
       carrier's past blocks.
   * - coefficient memory
     - the filter's edges, and one edge for each coefficient tap written
   * - settings bank of carrier ``c``
     - one edge for each settings packet written to it, and ``D + 1`` at each
       load decision of ``c`` while its pending bank holds settings
   * - front end (parser, configuration and slot grid, on one enable)
     - each word that the FIFO hands over, a wait at a header, each load
       decision and its answer (``D + 1`` and ``D + 2``), the grid reads of a
       processed, enabled slot whose grid is present (to ``D + 15``), the edge
       after a release and the core side of a coder reset, each followed by the
       15 edges in which its pipelines drain

Because the stream's timing is not fixed to the edge, the front end's gate may
pass edges up to 24 edges after its last event, and none after that.

Clock structure
~~~~~~~~~~~~~~~

``core_clk`` enters at the west pin, 593 um up the west edge, and reaches about
6,400 register clock pins and the 18 SRAM clock pins of a strip 5.5 mm long. Its
loads by unit gate and by stretch of the strip (one eighth of the core's width)
are read from the placed database before the tree (``make clock-loads``):

.. include:: generated/clock_loads.rst

Most registers lie between 1,400 and 4,200 um, where the limiter, transform,
filter and mapper fill the space between the two macro rows. The slot grid and
parser lie west of 2,000 um. The ungated registers are the FIFO's read side and
the reset synchronizers at x = 220 to 700 um and the FIFO's output registers
(``fifo_data``, ``fifo_valid``, ``front_hold``) near x = 1,435 um. East of
4,200 um there are only the clock pins of the two east filter-state macros and a
few filter registers. Several gates have loads in four or five stretches, and
the filter's reach from the west filter-state macros to the east ones.

The structure is built by ``flow/vanderhoof_txm/clock.tcl`` from these positions:

* Run. A clkbuf_16 beside the pin drives one wire east along the centre band
  (midway between the macro rows, 558 um up) to the hub at the middle of the
  strip, 2,780 um away.
* Spines. At the hub four clkbuf_16 each drive a lead along the band to two
  neighbouring stretches and every root that taps it there. A driver for each
  stretch was 0.2 ns faster but took 0.3 mW more clock power. The leads run on
  met3 at the layer's own width and spacing. Twice the spacing or twice the
  width gave no gain (Runs, Clock structure).
* Gates. The loads of each unit gate are grouped by stretch. A stretch with
  fewer than 24 loads joins the nearest group. A group of more than 600 loads is
  halved at its middle, and one wider than 600 um is cut at the widest gap
  between its loads, with no part under 24 loads. The RTL gate serves its
  largest group and every other group gets a copy of the gate on the same
  enable and test enable nets. Each gate stands on the band, within 20 um, at
  the middle of its group, so its spine reaches it by a short stub. The RTL's
  gates and enables are unchanged.
* SRAM pins. Each SRAM clock pin has a group and gate copy of its own, because
  a pin alone is far earlier than a register tree. A clkbuf_8 on the band
  beside the copy drives the wire to the pin, which lies up to 530 um away on
  the far edge of its macro.
* Gates behind gates. The configuration gate's loads include the eight bank
  gates, which get one copy that taps the run directly. Its branches pass two
  gates, and the run is one stage ahead of the spines.
* Ungated registers. Each group of them gets a clkbuf_16 in the place of a gate
  on its stretch's spine, so their branches have the same stages as the gated
  ones and no chain of buffers.
* Local trees. The tree builder builds a tree on the output of every gate and
  ungated buffer, with clkbuf_4, _8 and _16 and a slew aim of 0.20 ns at ss,
  which leaves the clock pins under the 135 ps at tt that review row R11 keeps.
* Balance. The trees differ in depth, so each root whose latest register is
  early gets the delay cell that comes nearest its gap to the latest root
  (clkdlybuf4s50, s25 or s15, clkbuf_2 or _4), judged on wires forecast from the
  slow corner's extraction rules. A cell that overshoots is taken out again.
  After global route the roots are measured on the routed wires and evened out
  once more, and the stage stops if they end more than 0.3 ns apart. Behind a
  gate a delay cell switches only while its unit works. A buffer root takes it
  in front, where it drives one pin.

``coder_clk`` keeps the tree builder's own tree from its west pin: its 279
flops lie 400 to 780 um from the pin (the FIFO stands at x = 400 to 720 um) and
it reaches them in 1.3 ns at ss.

In scan shift every gate copy is open, since each takes the test enable from
``scan_en`` as the RTL gate does, so the chains, which are stitched by location
across groups, see one clock. Each copy adds a test-enable and an enable pin
to those nets, which the repair buffers like any other net.

The insertion at ss, stage by stage, by the slow Liberty (clkbuf_16 rises in
0.235 ns plus 1.06 ns per pF at a sharp input, and about 0.4 ns more per ns of
input slew; sdlclkp_4 in 0.36 ns plus 3.2 ns per pF; met3 at 0.157 ohm and
0.215 fF per um):

.. list-table::
   :header-rows: 1

   * - stage
     - load and input
     - estimate (ns)
   * - pin and input wire
     - one clkbuf_16
     - 0.04
   * - run driver and run
     - 2,780 um of met3 (436 ohm) and four spine drivers, 0.63 pF
     - 0.99
   * - spine driver and lead
     - up to 1,740 um of lead, two stretches and up to 60 taps, 0.40 to 0.75
       pF, with a 1.0 ns edge from the run
     - 1.05 to 1.42
   * - gate copy
     - the root of its tree, with a 1.0 ns edge from the lead
     - 0.70
   * - local tree
     - two levels of clkbuf_16, 0.2 pF and 0.08 pF
     - 0.88
   * - latest branch
     -
     - 4.03

Every root is delayed to the latest, so the mean insertion is the latest
branch's less part of the balance tolerance. The pin sits at one end of a 5.5
mm strip, and a branch to the far stretches passes the run, one spine and the
gate before its own tree, each with the slow edge of the long wire before it.
By this estimate the floorplan reaches about 4.0 ns, not the 3.5 ns that we
first aimed at, and we take the estimate as the aim. The tree builder's own
tree of release 1.0 gave 5.1 to 5.5 ns.

Balance at ss does not balance at ff. The branches carry five to nine cells,
and a loaded delay cell, a clock buffer behind a slow edge and a wire scale
differently from ss to ff, so hold is closed at ff by the repair on the built
tree, as before, and the spread at each corner is recorded (Runs, Clock
structure).

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - modules
     - job
   * - input crossing
     - ``txm_cdc_fifo``
     - 8 x 32-bit asynchronous FIFO, Gray pointers
   * - input parser
     - ``txm_input_parser``
     - headers, framing, routing of grid, settings and coefficient words
   * - configuration
     - ``txm_config``
     - pending and active banks, radii, offset, coefficient writes and valid flag
   * - slot grid
     - ``txm_slot_grid``
     - ring, symbol count, present marks, waits and drops
   * - mapper
     - ``txm_mapper``
     - classes and values of every bin, grid load, ``X0`` for the constraint passes
   * - scheduler
     - ``txm_scheduler``
     - strobe, slot timing, pass sequence, slot decision, tails, clock-gate enables
   * - transform engine
     - ``txm_transform``, ``txm_butterfly``, ``txm_twiddle_rom``
     - working-bank ports, addresses of every pass, radix-2 lane
   * - limiters
     - ``txm_limiter``, ``txm_limiter_lane``, ``txm_clipper``, ``txm_tone_constrainer``, ``txm_rsqrt_rom``
     - two lanes of magnitude, reciprocal square root and scale
   * - polyphase filter and output
     - ``txm_polyphase_filter``, ``txm_sample_output``
     - three taps per branch, filter-state memory, output registers
   * - wrappers
     - ``txm_sram_512x32``, ``txm_sram_256x32``, ``txm_clock_gate``, ``txm_sync``, ``txm_reset_sync``, ``txm_flush_sync``
     - macros with their pin buffers and read registers, clock gates, synchronizers

Memories
~~~~~~~~

All nine macros are the kit's 1RW+1R SRAMs. Each sits behind a wrapper that
drives its address and mask pins from a buf_8 beside the pins and registers its
read data on the rising edge, since the macros give read data after the falling
edge. An address presented in cycle ``t`` gives its read data from the wrapper's
register in cycle ``t+2``. A write presented in cycle ``t`` is done by cycle
``t+2``. A read and a write of one address in the same cycle are never issued.

.. list-table::
   :header-rows: 1

   * - memory
     - instance
     - macro
     - port 0 (RW)
     - port 1 (R)
   * - slot grid
     - ``u_slot_grid_ram0``, ``u_slot_grid_ram1``
     - 32x512
     - parser writes
     - mapper reads
   * - filter state
     - ``u_filter_ram0`` to ``u_filter_ram3``
     - 32x512
     - new block written
     - past block read
   * - coefficients
     - ``u_coef_ram``
     - 32x256
     - configuration writes, filter reads
     - filter reads
   * - working banks
     - ``u_work_ram0``, ``u_work_ram1``
     - 32x256
     - engine and mapper write
     - engine reads

The ring holds ten positions of eight carriers of 12 words: entry
``(position * 8 + carrier) * 12 + word``, the first 512 in ``u_slot_grid_ram0``.
The working banks hold two frames of 128 entries, and the upper half of each
bank is unused. A slot takes frame 0 or 1 by the parity of its carrier. Entry
``i`` of frame ``f`` lies in bank ``parity(i)`` (the XOR of its seven bits) at
address ``{0, f, i[6:1]}``, so the two entries of every butterfly, and the pair
``2j`` and ``2j+1``, lie in different banks.
Carrier ``c`` keeps its two past blocks in
macros ``2(c/4)`` and ``2(c/4)+1`` at addresses ``128 (c mod 4)`` onwards, one
block in each, so both are read in one cycle. Block ``m`` is stored rotated, with
sample ``i`` at ``(i + 16m) mod 128``, so that all three taps of output ``n``
read address ``(n + 16m) mod 128``. The new block overwrites the older past block
on that macro's port 0. Its sample ``i`` is written at output ``i`` for ``i`` =
16 to 127 and at output ``128 + i`` for ``i`` < 16, after the last read of that
address. The coefficient memory holds ``{h[144+n], h[n]}`` at word ``n`` (0 to
143) and ``{h[288+2u+1], h[288+2u]}`` at word ``144 + u`` (0 to 71), so one output
reads one word on each port.

Pipeline
~~~~~~~~

The butterfly loop is seven cycles from read address to write-back:

.. list-table::
   :header-rows: 1

   * - edge
     - butterfly lane
   * - 0
     - read addresses registered in the engine
   * - 1
     - banks sample the addresses, data valid after the falling edge
   * - 2
     - data registered in the bank wrapper
   * - 3
     - add and subtract (forward) or first multiply stage (inverse)
   * - 4
     - complex multiply, partial products
   * - 5
     - complex multiply, final add, or add and subtract (inverse)
   * - 6
     - round, scale and write register
   * - 7
     - banks sample the write

Butterflies issue one a cycle in the order given under Processing. The earliest
read of an entry comes 32 cycles after the issue of the butterfly that writes it,
so the seven-cycle loop needs no stall between stages. A limiter lane takes at
most 16 stages from its input register to its output register. The filter takes
eight.

Unit interfaces
~~~~~~~~~~~~~~~

Every signal between units is driven by a register, and every unit has its
clock from a ``txm_clock_gate``. The common constants are in ``txm_pkg``.

Sweep passes (clip and constraint). Step ``j`` (0 to 63) reads both working
banks at ``{frame, j}``. The engine hands the two words to the limiter with
their entry indices ``i0`` (bank 0) and ``i1`` (bank 1), one pair a cycle. In the
same cycle the mapper gives, for a constraint pass, ``X0`` and the class of
``i0`` and ``i1``. The limiter returns each pair with its indices and a valid
bit at most 16 cycles later, and the engine writes it back to the same
addresses. The clip threshold and the radius are held for the slot.

Filter pass. The engine streams ``x_m[n mod 128]`` for ``n`` = 0 to 143, one a
cycle, starting four cycles after the filter's start pulse. The filter reads its
past blocks and coefficients itself, and its output ``y[n]`` reaches the output
registers eight cycles after stream sample ``n``.

Floorplan
---------

The outline is a strip about five times as long as it is high, between the
channel coder on the north edge and the up-converter on the south edge.

* The macros stand in two rows along the long edges, with channels of about
  40 um to the edge, at least 60 um apart, each oriented with its busiest port
  towards the centre band.
* North row: the two slot-grid macros towards the west, the two working banks
  at the centre, with the transform engine and the limiter lanes below them.
* South row: the four filter-state macros in pairs at the two ends and the
  coefficient macro near the centre, beside the gap where the filter and output
  stage sit over the ``smp_*`` pins.
* ``cin_*`` on the north edge over a gap beside the slot-grid macros, with the
  FIFO and parser under them. Clocks, resets, strobe and scan on the west edge.
* Signals route on met1 to met4. Met5 belongs to the chip. The grid is met1
  rails and met4 straps, which are the block's supply pins, and the macro rings
  join it inside the block.

The macros cover 2.279 mm2 (six at 683.1 x 416.54 um and three at 479.78 x
397.5 um). The starting utilization of 44% counts the macros. At RTL freeze the
placed cells and taps cover 0.458 mm2, so the core needs (2.279 + 0.458) / 0.44
= 6.22 mm2, which a 5:1 strip gives at 5,577 x 1,115 um. We keep the outline
that the first placement used, within 0.3% of that:

.. list-table::
   :header-rows: 1

   * - outline
     - width (um)
     - height (um)
     - area (mm2)
   * - die
     - 5,570
     - 1,114
     - 6.205
   * - core
     - 5,559.56
     - 1,101.6
     - 6.124

The placed utilization is then 44.7% over the core and 11.9% over the core
outside the macros (Runs, First placement).

RTL freeze
----------

The RTL is frozen at commit 2b0004e. Later RTL changes need a reason from a
report, a review finding or a failing test, and are recorded in the run records.
Release 1.1 took out the 25 register bits that only ever held a constant, each
named by the synthesis report of release 1.0 (``runs/constant_registers.txt``),
with no change at a port.

Limits and margins
------------------

The limits are the specification's and stand in
``signoff/vanderhoof_txm.limits.toml``. The macros have typical views only, so
their paths carry a 10% derate and figures that rest on them are estimates.
Their address and mask pins carry a 0.04 ns slew limit that no cell meets at the
slow corner. Each wrapper drives them from a buf_8 beside the pin, and they are
listed under ``[[timing.macro_pin]]`` with that reason.

The frozen design keeps room for the kit update: setup slack at the slow corner
of 0.3 ns or more, slew and capacitance 10% under their limits, clock-pin slew
at typical under 135 ps, and local density well under the legalizer's limit so
a drive-1 cell can grow in place.

Derivative: six carriers
------------------------

``vanderhoof_txm6`` serves carriers 0 to 5 for the smaller base station. It is
the same RTL with ``NUM_CARRIERS`` = 6, laid out as a block of its own. Its top
module ``vanderhoof_txm6`` holds the eight-carrier module as ``u_core`` with
that parameter, so the top module, the layout cell, the LEF macro and the GDS
cell all differ from the eight-carrier block's, and both can stand on one chip.
Clocks, modes, ports, widths, port budgets, pin edges and pin order are the
eight-carrier block's. ``smp_carrier`` keeps three bits and carries 0 to 5.

The derivative's file list defines ``TXM_THREE_FILTER_MACROS``, which leaves
out the fourth filter-state macro. A generate block would have renamed the
instances of the eight-carrier netlist, whose synthesized netlist and routed
DEF stay byte for byte those of release 1.1.

Schedule
~~~~~~~~

The schedule keeps the eight-carrier slot of 3,888 cycles and runs the six
slots back to back from the strobe, as the Schedule section gives with
``NUM_CARRIERS`` = 6. Symbol ``S`` is released at ``E + 23,424 + O`` and the
schedule ends at ``E + 23,584 + O``. For the rest of the symbol time, from
9,415 cycles at ``O`` = 0 down to 8,392 at ``O`` = 1,023, every gate of the
engine and the scheduler's own gate stay closed until the next strobe. The throughput figure is the slot length, 3,888 cycles
per carrier-symbol, as at eight carriers. A 5,500-cycle share of the symbol
time would read 5,500 against the target of 4,000, and the scheduler's 12-bit
slot counter could not hold it.

.. list-table::
   :header-rows: 1

   * - quantity
     - eight carriers
     - six carriers
   * - slots per symbol
     - 8
     - 6
   * - cycles of the symbol time in slots
     - 31,104
     - 23,328
   * - end of schedule
     - ``E + 31,360 + O``
     - ``E + 23,584 + O``
   * - scheduler gate open (see Clock gating)
     - ``E`` to ``E + 31,361 + O``
     - ``E`` to ``E + 23,585 + O``

Carriers 6 and 7
~~~~~~~~~~~~~~~~

The stream format is unchanged, so a header can still name carriers 6 and 7.

* A carrier settings packet for carrier 6 or 7 is read whole and has no effect.
  It never waits at its header, because these carriers have no pending bank.
* A grid packet for carrier 6 or 7 is read whole, under the ring rules of
  Slot-grid ring and symbol count, and is never played. The ring keeps room for
  eight carriers, so such a grid takes no room from carriers 0 to 5.
* Global settings and coefficient packets act as on the eight-carrier block.
  A coefficient packet needs carriers 0 to 5 idle.

No output shows carriers 6 and 7. The units that decode a carrier number take
it as follows:

.. list-table::
   :header-rows: 1

   * - unit
     - carrier number from
     - 6 and 7
   * - parser
     - packet header
     - never waits at the header (no pending bank)
   * - configuration
     - packet header, load decision
     - no bank, packet dropped at its last word
   * - slot grid
     - packet header, load decision
     - grid written to the ring and never read
   * - scheduler
     - its period count
     - never decided
   * - mapper, filter, output
     - the scheduler's slot carrier
     - never reached

Filter-state map
~~~~~~~~~~~~~~~~

Six carriers keep twelve past blocks, four to a macro in three macros. The two
past blocks of a carrier must lie in different macros, so that both are read in
one cycle while the new block is written over the older one on that macro's
port 0. Block ``m`` of carrier ``c`` lies in

* macro ``(c + (m mod 2)) mod 3``, at slot ``2 (m mod 2) + c / 3`` (addresses
  ``128 slot`` onwards), with three macros, and
* macro ``2 (c / 4) + (m mod 2)``, at slot ``c mod 4``, with four, which is the
  map of Memories.

The rotation of Memories is unchanged. Blocks ``m`` and ``m - 2`` share a macro
and a slot, so the new block replaces the older past block in place. Blocks
``m - 1`` and ``m - 2`` have different parities, so they lie in macros
``c mod 3`` and ``(c + 1) mod 3``, which always differ.

.. list-table::
   :header-rows: 1

   * - macro
     - slot 0
     - slot 1
     - slot 2
     - slot 3
   * - 0
     - carrier 0, even block
     - carrier 3, even block
     - carrier 2, odd block
     - carrier 5, odd block
   * - 1
     - carrier 1, even block
     - carrier 4, even block
     - carrier 0, odd block
     - carrier 3, odd block
   * - 2
     - carrier 2, even block
     - carrier 5, even block
     - carrier 1, odd block
     - carrier 4, odd block

With four macros both past blocks of a carrier lie at one slot, so one read
address serves every macro. With three they lie at different slots, so the
macro that holds block ``m - 1`` gets a read address of its own, and the others
take that of block ``m - 2``. Both addresses come from registers of the filter,
and the choice between them is fixed for the pass. An assertion in the filter
checks that the two macros of a pass differ, and the filter unit check runs both
maps against its reference (``make unit``).

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - memory
     - macros
     - instances
   * - slot grid
     - 2 x 32x512
     - ``u_core.u_slot_grid_ram0``, ``u_core.u_slot_grid_ram1``
   * - filter state
     - 3 x 32x512
     - ``u_core.u_filter_ram0`` to ``u_core.u_filter_ram2``
   * - coefficients
     - 1 x 32x256
     - ``u_core.u_coef_ram``
   * - working banks
     - 2 x 32x256
     - ``u_core.u_work_ram0``, ``u_core.u_work_ram1``

The eight macros cover 1.995 mm2 (five at 683.1 x 416.54 um and three at 479.78
x 397.5 um). A third of a slot for six carriers is 816 grid words, so the slot
grid keeps its two macros, and its ring layout is the eight-carrier one.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The outline is derived as for the eight-carrier block. At the first placement
the cells and taps covered 0.453 mm2, so the core needs (1.995 + 0.453) / 0.44
= 5.564 mm2, and a 5:1 strip gives about 5,275 x 1,055 um. The die is

.. list-table::
   :header-rows: 1

   * - outline
     - width (um)
     - height (um)
     - area (mm2)
   * - die
     - 5,310
     - 1,061
     - 5.634
   * - core
     - 5,299.66
     - 1,049.92
     - 5.564

which lies inside the specification's goal of 5.45 to 5.75 mm2. The height of
1,061 um rather than 1,062 keeps the north macros' top edges on the routing grid
(a multiple of 6.9 um plus 0.8) at a row phase where their ring joins clear the
rail vias.

The floorplan follows the data flow as before. The north row holds the two
slot-grid macros west of the ``cin_*`` gap's east end and the two working banks
on either side of the centre. The south row is built around the output gap, a
stretch of 690 um east of the centre over the ``smp_*`` pins, where the filter
and the output stage sit. The filter reads the coefficient macro on both ports
in every output cycle, and each filter-state macro on one or two, so the
coefficient macro stands west of the gap, ``u_filter_ram1`` east of it, and
``u_filter_ram0`` and ``u_filter_ram2`` next out on either side. Channels,
spacing, halos, orientations, the grid and the pins are the eight-carrier
block's, and the pins keep their edges and order.

The south row then ends at x = 4,741 um, and the north row at the east working
bank (3,165 um), so the east end of the strip holds neither macros nor much
logic. The outline is fixed by the 44% rule and the 5:1 strip, and we keep the
filter-state macros by the filter, which reads all three in every output cycle,
rather than spread them to the ends as the eight-carrier block must with four.

Clock structure
~~~~~~~~~~~~~~~

The derivative keeps the block's structure (``flow/vanderhoof_txm6/clock.tcl``):
a run from the west pin to the hub at the middle of the strip, four spine
drivers, a gate copy per group of loads, SRAM pin buffers on the band, local
trees and the balance. The strip is 260 um shorter, so the run is about 2,650
um and each stretch 663 um, but every wire carries the updated kit's 10% more
capacitance. The estimate, with the figures of the eight-carrier estimate and
met3 at 0.237 fF per um:

.. list-table::
   :header-rows: 1

   * - stage
     - load and input
     - estimate (ns)
   * - pin and input wire
     - one clkbuf_16
     - 0.04
   * - run driver and run
     - 2,650 um of met3 (416 ohm) and four spine drivers, 0.66 pF
     - 1.07
   * - spine driver and lead
     - up to 1,660 um of lead, 0.44 to 0.83 pF, with a 1.0 ns edge from the run
     - 1.10 to 1.50
   * - gate copy
     - the root of its tree
     - 0.72
   * - local tree
     - two levels of clkbuf_16
     - 0.90
   * - latest branch
     -
     - 4.23

The balance of the eight-carrier block only adds delay, and its latest branch
of release 1.1 carried two delay cells (0.76 ns) that its routed wires showed
it did not need. The derivative's balance therefore first trims on the global
routes: a root that ends later than the latest root would without its own delay
cells gives up its largest cells first, each taken out or swapped for a shorter
cell of the balance's list, where that brings it nearer. The nets are routed
again before the roots are measured and evened out.

With the units gated for the idle part of each symbol time (9,415 cycles at
``O`` = 0, as in the workload), clock power at the workload should fall from
6.4 mW to about 5.7 mW. The always-running
run, spines and buffers take the same power as in the eight-carrier block.

Updated kit
~~~~~~~~~~~

The derivative is taken after the kit update, so it is built on the updated kit
from synthesis on, as the kit-update ECO derives it (``make kit``):

* The banned cells (drive-1 buf, inv, clkbuf and clkinv, and every dlygate4sd1
  and dlymetal6s2s) are dont_use in synthesis and in every layout step that can
  add a cell: repair, the clock tree, hold repair, antenna repair and fill.
* Wire estimates in placement, the clock tree and repair, and the extraction,
  carry met1 to met4 capacitance raised by 10%.
* The sign-off corners take the derived Liberty and extraction rules, with no
  library of banned cells beside them, so a netlist that holds a banned cell
  cannot link.
* A banned-cell check runs on the synthesized and the final netlist.

Hold at ff is closed with the delay cells that the kit keeps (dlygate4sd2 and
sd3, dlymetal6s4s and s6s, clkdlybuf4s) and buffers of drive 2 and up.

The block needs no kit ECO, but keeps its own ECO settings
(``flow/vanderhoof_txm6/eco.tcl``) for later changes.

Output level
~~~~~~~~~~~~

From release 1.4 the derivative reads the output level on carriers 0 to 5 as
``vanderhoof_txm_eco2`` does (see Level ECO: per-carrier output level), with the
same arithmetic, reset value and port timing (``smp_first`` at edge
``E + 4000 + O + 3888c``). ``rtl/`` stays as released, so that the eight-carrier
netlist still rebuilds byte for byte. The derivative is synthesized from the copy
that make writes by applying ``eco/level.patch``, the level ECO's patch
unchanged, with ``TXM_THREE_FILTER_MACROS`` defined. The patch covers both
filter-state maps, and the filter's unit check runs on the three-macro map. The
bank select reads carriers 6 and 7 as level 0, since their banks are absent.

The derivative is a new layout, but chip integration already holds its abstract
from release 1.2, so the abstract is kept:

* The outline (5,310 x 1,061 um), pins, pin order, macro placement and
  orientation and the power grid are those of release 1.2. Sign-off's frozen
  check holds ports, pins, pin order and outline to the routed DEF that the 1.2
  commit builds. Macros and the grid are compared with the same DEF as the ECO
  check compares them, without its bound on changed cells, and the hand-off LEF
  may differ from the 1.2 commit's only in antenna figures.
* The floorplan, pin and power grid scripts and their settings are held as
  released. Placement, clock tree and routing run on the new netlist, and a
  script changes only for a cause read in this build's reports.
* Chains are cut by the released rule on the new placement, chain 0 holding the
  coder_clk flops and chains 1 to 7 balanced within one flop. The clock
  structure is rebuilt by its script, and the new flops take the filter's and
  the configuration's gated clocks.

The level ECO added 19,400 um2 of cells to the kit ECO's layout, repair and clock
cells included. At six carriers that is 0.019 / 5.564 = 0.35 points of the
core, so utilization rises from 44.4% to about 44.8%. The outline was derived
at 44% for the chip and is not derived again.

Level ECO: per-carrier output level
-----------------------------------

The up-converter sums the carriers, and at one tone level a carrier's power
follows its width: a 150 kHz carrier (48 tones) carries six times the power of a
25 kHz one (8 tones), 7.8 dB more. The base station sets each carrier's power by
its own power control, so the coder sets an output level per carrier. The change
comes after release, so it is taken as a functional ECO on the routed database of
``vanderhoof_txm_eco``, and the block that carries it is ``vanderhoof_txm_eco2``.
Its top module, clocks, modes, ports, budgets, pins and pin order are those of the
eight-carrier block. The frozen block, the kit ECO and the derivative keep their
released function and ignore the new field.

Field and arithmetic
~~~~~~~~~~~~~~~~~~~~

Bits 15:8 of carrier settings word 1 carry the carrier's attenuation ``L``,
unsigned, 0 to 255. ``L`` is written to the pending bank with the other fields of
the packet and copied to the active bank at the carrier's load, so it takes
effect by tag like them (see Configuration banks). A core reset clears it to 0 in
both banks. Bits 30:16 of word 1 stay unused.

Each new block of carrier ``c`` is scaled once, where it enters the filter. Every
sample of the block, on I and on Q, becomes::

    x' = (x * (256 - L) + 128) >> 8

with an arithmetic shift, so the result is rounded half up. ``L`` comes from the
active bank of carrier ``c``, which holds from the carrier's load to the end of
its filter pass. The scaled sample is tap 0 of the pass and is written to the
filter state, so each block keeps its own carrier-symbol's level in all three
bursts that it feeds, and a level change follows the prototype filter's response
instead of stepping at a burst edge. Tail blocks are zero, so the level of a
disabling packet changes nothing. ``L`` = 0 leaves every sample as released. The
range is 0 to -48.2 dB (``L`` = 255 leaves 1/256), and ``|x'|`` never exceeds
``|x|``, so the result stays in the 16-bit range and no saturation is added.

The level is linear in amplitude. A step of ``L`` is 0.03 dB at full level,
0.28 dB at -18 dB, 1.2 dB at -30 dB and 6 dB at the last step. Each scaled sample
is rounded to a whole LSB, so the deepest settings leave a carrier of a few LSB
rms, and the usable depth depends on the carrier's rms and its EVM budget.

Filter pipeline
~~~~~~~~~~~~~~~

The pass's level is selected beside the banks, by a select register that the
filter loads with the pass's carrier at the start pulse, and registered in the
filter a cycle later, so the select and the wires to and from the banks get a
cycle of their own and only the chosen 8 bits cross the strip. The gain
``256 - L`` is registered a cycle later still. The scaling takes two register stages on the stream's path into the
filter: the nine rows and a constant row reduced to a carry-save pair, then the
final add, a Kogge-Stone adder written out in the RTL. Synthesis maps adder
operators as ripple chains, about 0.6 ns a bit at ss, and a full adder takes
about 1.3 to 1.6 ns there, so neither the ripple nor the whole scaling fits one
period. A first layout of a one-stage scaling missed by 5 ns after repair, and
a select with its subtraction on one cycle by 17.6 ns (runs, Level ECO).

The read issue of the past blocks and the coefficients starts two cycles later,
so their data still stands beside the scaled sample. The saturation register and
the spare register after it are gone, and the saturated result feeds the sample
registers directly, so the output still reaches them eight cycles after stream
sample ``n``.

.. list-table::
   :header-rows: 1

   * - register after the start pulse
     - released filter
     - level ECO
   * - 1
     - pass settings, read issue
     - pass settings, first delay
   * - 2
     - read request
     - level, second delay
   * - 3
     - read fetch
     - gain ``256 - L``, read issue
   * - 4
     - read arrival, beside stream sample 0
     - read request
   * - 5
     - operands
     - read fetch, stream sample 0 reduced to a carry-save pair
   * - 6
     - products
     - read arrival, stream sample 0 scaled
   * - 7 to 10
     - tap sum, two accumulate stages, saturation
     - operands, products, tap sum, first accumulate stage
   * - 11
     - spare register
     - second accumulate stage
   * - 12
     - output registers
     - output registers, through the saturation

The write of each filter-state address still follows its last read in the pass,
since reads and writes move by the same cycles. No multicycle or false path is
added.

Layout, scan and clock
~~~~~~~~~~~~~~~~~~~~~~

* The new logic is 128 bank flops (8 bits, 8 carriers, pending and active), a
  3-bit select, an 8-bit level and a 9-bit gain register, two delay bits, two
  scaling lanes with a 47-bit carry-save register each, and 32 scaled-sample
  flops. The saturation register, the spare register and the spare stage's two
  control bits go. The saturated result is taken from the logic that fed the
  saturation register in the kit ECO's database, not copied anew.
* The patched RTL is synthesized on the updated kit with every banned cell
  dont_use. The cones of the registers whose function changed are copied into
  the kit ECO's database and the dead gates are swept. The new cells are placed
  beside the cells they connect to, with every unchanged cell held in place.
  Added and removed cells stay within 6% of the kit ECO's placed cells, and a
  cell that keeps its name and master keeps its place.
* Macros, pins, pin order, outline and grid do not move.
* The core chains 1 to 7 are read from the kit ECO's database as one sequence
  from west to east. Removed flops leave it, each new flop joins it after its
  nearest flop, and it is cut into seven chains of equal length within one flop,
  as the released rule cuts, so links change only at the new and removed flops
  and at the cuts. Hold repair covers every changed link. Chain 0 holds only
  coder_clk flops and is unchanged.
* The new flops take the existing gated bank clocks and the filter's clock. A
  new flop joins a leaf of its own branch within 60 um that has room, at most
  four new flops on one leaf; the others get new clkbuf_16 leaves of at most 16
  pins beside them, hung on a new branch buffer on the net above the branch's
  own, so that they sit as deep in the tree as their neighbours. Where a delay
  cell alone drives the branch's buffer, the new branch buffer takes a delay
  cell of its own of the same kind, beside that one, and leaves its load alone.
  No leaf drives more clock pins than the tree's largest leaf did (33), and
  core_clk's arrivals over all registers stay within the clock arrival check's
  0.5 ns at every corner.
* Every new or repair cell comes from the updated kit.

The derivative of release 1.2 ignores bits 15:8. From release 1.4 it takes the
level from the same patch, as a layout of its own (see Derivative: output level).

Hand-off on the sign-off extraction
-----------------------------------

Sign-off extracts every layout with OpenRCX from its routed DEF. Up to release
1.4 the finish of the frozen block, the kit ECO and the level ECO wrote their
parasitics with the router's own extraction, which reads short nets up to a
third heavier and long clock wires lighter from the same rules. Their hand-off
SPEF and timing views read setup at ss 0.14 to 0.39 ns below sign-off and hold
up to 61 ps above it, and the level ECO's clock arrival check passed at
0.463 ns on them while sign-off's parasitics give 0.546 ns at ss, over the
check's 0.5 ns. From release 1.5 every block hands over what sign-off reads.

* Extraction. The finish and report steps of every block extract the routed DEF
  with OpenRCX in a session of their own, with the block's rules passed
  explicitly: the installed kit's for the frozen block, the derived rules
  (met1 to met4 capacitance +10%) for both ECOs and the derivative. Final
  timing, hand-off SPEF, timing views, the clock arrival check and the timing
  view check read that extraction. The scan shift check simulates the netlist
  and reads no parasitics. The flow's final timing stays within 50 ps of
  sign-off's at every corner in both modes on all four blocks, which also
  refuses a block extracted with another kit's rules.
* Frozen block and kit ECO. The layouts do not change: the synthesized netlist
  and routed DEF stay byte for byte those of the 1.1 build. A stage before the
  finish moves to OpenRCX only where that compare stays identical. Their SPEF
  and timing views are new and replace those of 1.1, which 1.4 still shipped.
  The integration notes give the largest change of a port's arrival, setup and
  hold for each block and corner, measured once against a build of the 1.4
  commit's hand-off.
* Level ECO. It is built again from the kit ECO's routed database by its
  scripted stages, from the same patch and reuse list. Every stage that reads
  extracted wires reads OpenRCX: the repair before routing takes the kit ECO's
  OpenRCX parasitics on unchanged nets, and the repair after routing and the
  finish read the routed layout's own. The routed hold margin of 0.10 ns at ff
  was set to cover the router extraction's optimism for hold and is set again
  for this extraction.
* Clock trim. The spread comes from the new leaves: ``u_filter.scaled_sample[6]``
  sits 0.115 ns before the earliest kept register at ss and
  ``u_filter.pass_gain[5]`` 0.049 ns after the latest. A scripted trim after
  detailed routing reads the new registers' arrivals on OpenRCX at every
  corner. An early new leaf takes delay cells of the updated kit at its own
  driver. A late new register joins an earlier leaf of its own branch with
  room, by the clock step's rule, since the new leaves' clkbuf_16 cannot be
  made faster and no kept clock cell may change. The changed nets are routed
  again and kept cells stay in place. core_clk's arrivals over all registers
  then stay within 0.5 ns at every corner on sign-off's parasitics (about
  0.41 ns at ss once the early leaves alone are trimmed).
* Cell bound. The level ECO counts cells added, removed and resized against the
  kit ECO's, at most 6%, in the flow's count step, in the ECO check and in the
  sign-off goal alike. The released layout used 5.86% on that count, so the
  count step runs after the trim and the routed repair and before the finish,
  and stops the build over the bound. The trim and each repair report what they
  added.
* Derivative. Its layout does not change: its routed DEF stays byte for byte
  that of the 1.4 build, which showed its abstract equal to that of 1.2.
  Sign-off's frozen check cannot start from a DEF that is the final layout
  itself, so its frozen table keeps the 1.2 commit's routed DEF, which the
  release builds for that table alone.
* Abstract. No block's macros, pins, pin order, outline or power grid change.
  Each hand-off LEF differs from its release's only in antenna figures, and the
  level ECO's differs from the kit ECO's only in antenna figures.
* Released-layout compares. make compares the frozen netlist and routed DEF and
  the kit ECO's routed DEF with the 1.1 build, and the derivative's routed DEF
  with the 1.4 build, and refuses a copy with one cell moved. The level ECO's
  new layout is held by its frozen table against the kit ECO's DEF, the ECO
  check and its LEF against the kit ECO's built in the same checkout. From the
  release after 1.5, its routed DEF is compared with the 1.5 build.
