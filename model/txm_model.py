from collections import deque

import txm_dsp as dsp
import txm_packets as packets

CORE_PERIOD_PS = 12626
CODER_PERIOD_PS = 20000
CARRIERS = 8

# STIMULUS KINDS
WORD = 1
STROBE = 2
CORE_RESET = 3
CODER_RESET = 4
BOTH_RESET = 5
FIGURE_WINDOW = 6
END = 255

# SCHEDULE
LOAD_DECISION_DELAY = 96
FIRST_SAMPLE_DELAY = 4000
SLOT_CYCLES = 3888
SLOT_START_DELAY = 160
RING_POSITIONS = 10

# INITIAL RESET
INITIAL_RESET_RELEASE_PS = 8 * CORE_PERIOD_PS + 1000
MARGIN_PS = 1000                 # a reset that cuts a burst keeps this far from core edges

BLOCK_CACHE = {}


def release_delay(carriers=CARRIERS):
    return LOAD_DECISION_DELAY + SLOT_CYCLES * carriers


def end_delay(carriers=CARRIERS):
    return release_delay(carriers) + SLOT_START_DELAY


RELEASE_DELAY = release_delay()
END_DELAY = end_delay()


def core_time(edge):
    return edge * CORE_PERIOD_PS


def coder_time(edge):
    return edge * CODER_PERIOD_PS


def first_core_edge_after(time_ps):
    return time_ps // CORE_PERIOD_PS + 1


def first_coder_edge_after(time_ps):
    return time_ps // CODER_PERIOD_PS + 1


class Timing:
    """Stream timing that the interface leaves to the design; the nominal values are typical."""

    def __init__(self, offer_delay=1, sync_edges=2, fifo_depth=8, resume_edges=2):
        self.offer_delay = offer_delay        # coder edges from offer to first possible transfer
        self.sync_edges = sync_edges          # core edges from the first core edge after a transfer to its pop
        self.fifo_depth = fifo_depth
        self.resume_edges = resume_edges      # coder edges after the first edge after a release


class Settings:
    def __init__(self, threshold=0, width=0, modulation=0, reserved=0, enable=False, tag=None, level=0):
        self.threshold = threshold
        self.width = width
        self.modulation = modulation
        self.reserved = reserved
        self.enable = enable
        self.tag = tag
        self.level = level


class CarrierState:
    def __init__(self):
        self.pending = None
        self.active = Settings()
        self.tails = 0
        self.past = [None, None]
        self.decided = False
        self.busy_until = 0


class Reset:
    def __init__(self, fall_ps, rise_ps, core, coder):
        self.fall_ps = fall_ps
        self.rise_ps = rise_ps
        self.core = core
        self.coder = coder
        self.core_release_edge = first_core_edge_after(rise_ps) + 2
        self.coder_release_edge = first_coder_edge_after(rise_ps)


class PacketRecord:
    def __init__(self, fields, header_take_ps, header_edge):
        self.type = fields["type"]
        self.carrier = fields["carrier"]
        self.count = fields["count"]
        self.burst_type = fields["burst_type"]
        self.header_take_ps = header_take_ps
        self.header_edge = header_edge
        self.last_take_ps = None
        self.effect_edge = None
        self.gate_edge = None
        self.outcome = None
        self.symbol_at_header = None
        self.blocked_edge = None


class Decision:
    def __init__(self, edge, carrier, symbol, processed, enabled, tail, underrun, burst_edge):
        self.edge = edge
        self.carrier = carrier
        self.symbol = symbol
        self.processed = processed
        self.enabled = enabled
        self.tail = tail
        self.underrun = underrun
        self.burst_edge = burst_edge


class Burst:
    def __init__(self, edge, carrier, underrun, samples, taps_nonzero):
        self.edge = edge
        self.carrier = carrier
        self.underrun = underrun
        self.samples = samples
        self.taps_nonzero = taps_nonzero
        self.shown = dsp.BURST_SAMPLES          # fewer where a core reset cuts the burst


class Block:
    """The block at its ports, advanced one core edge at a time.

    levels selects the functional ECO, which reads an output level from bits 15:8 of carrier
    settings word 1. The released blocks ignore those bits."""

    def __init__(self, records, timing=None, carriers=CARRIERS, levels=False):
        self.timing = timing or Timing()
        self.carrier_count = carriers
        self.levels = levels
        self.words = []
        self.strobes = set()
        self.resets = [Reset(0, INITIAL_RESET_RELEASE_PS, True, True)]
        self.end_edge = None
        self.figure_window = None
        for kind, argument, edge, data in records:
            if kind == WORD:
                self.words.append((edge, data))
            elif kind == STROBE:
                self.strobes.add(edge)
            elif kind in (CORE_RESET, CODER_RESET, BOTH_RESET):
                fall = core_time(edge) + argument
                core = kind in (CORE_RESET, BOTH_RESET)
                coder = kind in (CODER_RESET, BOTH_RESET)
                self.resets.append(Reset(fall, fall + data, core, coder))
            elif kind == FIGURE_WINDOW:
                self.figure_window = (edge, data)
            elif kind == END:
                self.end_edge = edge
        self.resets.sort(key=lambda reset: reset.fall_ps)
        if self.end_edge is None:
            raise ValueError("stimulus has no END record")

        # results
        self.bursts = []
        self.decisions = []
        self.accepted_strobes = []
        self.releases = []
        self.packet_records = []
        self.take_ps = [None] * len(self.words)
        self.counters = dsp.Counters()

        # stream
        self.next_word = 0
        self.previous_take_edge = 0
        self.fifo = deque()

        self.clear_parser()
        self.clear_core()
        self.strobe_previous = False

    # RESETS

    def clear_parser(self):
        self.packet = None
        self.blocked = None
        self.last_unblock_edge = None

    def clear_core(self):
        self.symbol = 0
        self.carriers = [CarrierState() for _ in range(self.carrier_count)]
        self.radii = [0, 0, 0]
        self.offset_pending = 0
        self.offset = 0
        self.taps = [0] * dsp.TAPS
        self.taps_valid = False
        self.ring = {}
        self.schedule = None

    def apply_reset(self, reset):
        self.fifo.clear()
        if self.packet is not None:
            self.packet["record"].outcome = "cut"
        if self.blocked is not None:
            self.blocked["record"].outcome = "cut"
        self.clear_parser()
        if reset.core:
            for burst in self.bursts:
                self.cut_burst(burst, reset.fall_ps)
            self.bursts = [burst for burst in self.bursts if core_time(burst.edge) < reset.fall_ps]
            self.clear_core()

    def cut_burst(self, burst, fall_ps):
        # The reset clears the sample port as it falls, so the samples seen at the edges before
        # the fall stay and the rest are lost. Near the first or last sample, or near an edge,
        # the outcome would rest on timing that the interface does not give.
        last_ps = core_time(burst.edge + burst.shown - 1)
        if not core_time(burst.edge) - 2 * CORE_PERIOD_PS < fall_ps < last_ps + 2 * CORE_PERIOD_PS:
            return
        shown = (fall_ps - 1) // CORE_PERIOD_PS - burst.edge + 1
        phase_ps = fall_ps % CORE_PERIOD_PS
        if not 1 <= shown < dsp.BURST_SAMPLES or not MARGIN_PS <= phase_ps <= CORE_PERIOD_PS - MARGIN_PS:
            raise ValueError("core reset at %d ps is too near an edge or an end of the burst at edge %d"
                             % (fall_ps, burst.edge))
        burst.shown = shown

    def core_in_reset(self, edge):
        time_ps = core_time(edge)
        for reset in self.resets:
            if reset.core and reset.fall_ps <= time_ps and edge < reset.core_release_edge:
                return True
        return False

    def core_side_flushed(self, edge):
        time_ps = core_time(edge)
        for reset in self.resets:
            if reset.fall_ps <= time_ps and edge < reset.core_release_edge:
                return True
        return False

    def coder_side_blocked(self, coder_edge):
        time_ps = coder_time(coder_edge)
        for reset in self.resets:
            if reset.fall_ps <= time_ps and coder_edge < reset.coder_release_edge + self.timing.resume_edges:
                return True
        return False

    # STREAM

    def coder_edge(self, coder_edge):
        if self.next_word >= len(self.words):
            return
        offer_edge, data = self.words[self.next_word]
        earliest = first_coder_edge_after(core_time(offer_edge)) + self.timing.offer_delay
        earliest = max(earliest, self.previous_take_edge + 1)
        if coder_edge < earliest:
            return
        if self.coder_side_blocked(coder_edge):
            return
        if len(self.fifo) >= self.timing.fifo_depth:
            return
        take_ps = coder_time(coder_edge)
        visible = first_core_edge_after(take_ps) + self.timing.sync_edges
        self.fifo.append((data, take_ps, visible))
        self.take_ps[self.next_word] = take_ps
        self.previous_take_edge = coder_edge
        self.next_word += 1

    def parser_edge(self, edge):
        if self.blocked is not None:
            if self.wait_over(self.blocked):
                self.blocked["record"].gate_edge = edge
                self.last_unblock_edge = edge
                pending = self.blocked
                self.blocked = None
                self.start_packet(pending, edge, recheck=False)
            return
        if not self.fifo or self.fifo[0][2] > edge:
            return
        data, take_ps, _ = self.fifo.popleft()
        self.parse_word(data, take_ps, edge)

    def parse_word(self, data, take_ps, edge):
        if data & packets.HEADER_MARK:
            if self.packet is not None:
                self.packet["record"].outcome = "cut"
                self.packet = None
            fields = packets.decode_header(data)
            if fields is None:
                return
            record = PacketRecord(fields, take_ps, edge)
            record.symbol_at_header = self.symbol
            self.packet_records.append(record)
            self.start_packet({"fields": fields, "record": record}, edge, recheck=True)
            return
        if self.packet is None:
            return
        packet = self.packet
        packet["payload"].append(data)
        if packet["fields"]["type"] == packets.COEFFICIENTS and packet["accepted"]:
            tap = data & 0xFFFF
            self.taps[len(packet["payload"]) - 1] = tap - 0x10000 if tap & 0x8000 else tap
        if len(packet["payload"]) == packet["fields"]["length"]:
            packet["record"].last_take_ps = take_ps
            packet["record"].effect_edge = edge
            unblock = self.last_unblock_edge
            if unblock is not None and unblock >= first_core_edge_after(take_ps) - 1:
                packet["record"].gate_edge = max(unblock, packet["record"].gate_edge or 0)
            self.packet = None
            self.finish_packet(packet, edge)

    def wait_over(self, pending):
        fields = pending["fields"]
        if fields["type"] == packets.GRID:
            return (fields["count"] - self.symbol) % 64 < RING_POSITIONS
        if not self.served(fields["carrier"]):
            return True
        held = self.carriers[fields["carrier"]].pending
        return held is None or held.tag == fields["count"]

    def served(self, carrier):
        # A block with fewer carriers takes their packets from the stream without effect.
        return carrier < self.carrier_count

    def start_packet(self, pending, edge, recheck):
        fields = pending["fields"]
        record = pending["record"]
        accepted = True
        if fields["type"] == packets.GRID:
            distance = (fields["count"] - self.symbol) % 64
            if RING_POSITIONS <= distance < 32:
                if recheck:
                    record.blocked_edge = edge
                    self.blocked = pending
                    return
            if distance >= 32:
                accepted = False
                record.outcome = "late"
            elif distance == 0 and self.served(fields["carrier"]) and self.carriers[fields["carrier"]].decided:
                accepted = False
                record.outcome = "late"
            if accepted:
                # a second packet for the same carrier and count makes the grid absent from its header on
                self.ring.pop((fields["carrier"], fields["count"]), None)
        elif fields["type"] == packets.CARRIER_SETTINGS:
            if recheck and not self.wait_over(pending):
                record.blocked_edge = edge
                self.blocked = pending
                return
        elif fields["type"] == packets.COEFFICIENTS:
            if all(self.carrier_idle(state, edge) for state in self.carriers):
                self.taps_valid = False
            else:
                accepted = False
                record.outcome = "busy"
        self.packet = {"fields": fields, "record": record, "payload": [], "accepted": accepted}

    def carrier_idle(self, state, edge):
        # a processed slot stays busy until its filter pass ends
        return not state.active.enable and state.tails == 0 and edge > state.busy_until

    def finish_packet(self, packet, edge):
        fields = packet["fields"]
        record = packet["record"]
        payload = packet["payload"]
        if not packet["accepted"]:
            return
        if fields["type"] in (packets.GRID, packets.CARRIER_SETTINGS) and not self.served(fields["carrier"]):
            record.outcome = "ignored"
            return
        if fields["type"] == packets.GRID:
            points = []
            for word in payload:
                for field in range(4):
                    points.append((word >> (8 * field)) & 63)
            self.ring[(fields["carrier"], fields["count"])] = (fields["burst_type"], points)
            record.outcome = "written"
        elif fields["type"] == packets.CARRIER_SETTINGS:
            modulation = (payload[1] >> 2) & 3
            if modulation == 3:
                record.outcome = "invalid"
                return
            self.carriers[fields["carrier"]].pending = Settings(
                threshold=payload[0] & 0xFFFF,
                width=payload[1] & 3,
                modulation=modulation,
                reserved=(payload[1] >> 4) & 7,
                enable=bool((payload[1] >> 7) & 1),
                tag=fields["count"],
                level=(payload[1] >> 8) & 0xFF if self.levels else 0)
            record.outcome = "pending"
        elif fields["type"] == packets.GLOBAL_SETTINGS:
            self.radii = [word & 0xFFFF for word in payload[:3]]
            self.offset_pending = payload[3] & 0x3FF
            record.outcome = "applied"
        else:
            self.taps_valid = True
            record.outcome = "loaded"

    # SCHEDULE

    def strobe_edge(self, edge):
        level = edge in self.strobes
        event = level and not self.strobe_previous
        self.strobe_previous = level
        if not event:
            return
        if self.schedule is not None and edge <= self.schedule["end"]:
            return
        self.offset = self.offset_pending
        start = edge
        offset = self.offset
        events = {}
        for carrier in range(self.carrier_count):
            events[start + LOAD_DECISION_DELAY + offset + SLOT_CYCLES * carrier] = ("decision", carrier)
        events[start + release_delay(self.carrier_count) + offset] = ("release", None)
        self.schedule = {"start": start, "offset": offset, "events": events,
                         "end": start + end_delay(self.carrier_count) + offset}
        self.accepted_strobes.append(edge)

    def schedule_edge(self, edge):
        if self.schedule is None:
            return
        event = self.schedule["events"].get(edge)
        if event is None:
            return
        if event[0] == "decision":
            self.decide(edge, event[1])
        else:
            for key in [key for key in self.ring if key[1] == self.symbol]:
                del self.ring[key]
            for state in self.carriers:
                state.decided = False
            self.symbol = (self.symbol + 1) % 64
            self.releases.append(edge)

    def decide(self, edge, carrier):
        state = self.carriers[carrier]
        was_enabled = state.active.enable
        if state.pending is not None and (self.symbol - state.pending.tag) % 64 < 32:
            state.active = state.pending
            state.pending = None
        settings = state.active
        if was_enabled and not settings.enable:
            state.tails = 2
        if settings.enable:
            state.tails = 0
        tail = not settings.enable and state.tails > 0
        if tail:
            state.tails -= 1
        processed = (settings.enable or tail) and self.taps_valid
        state.decided = True
        burst_edge = self.schedule["start"] + FIRST_SAMPLE_DELAY + self.schedule["offset"] + SLOT_CYCLES * carrier
        underrun = False
        if processed:
            grid = None
            if settings.enable:
                grid = self.ring.get((carrier, self.symbol))
                underrun = grid is None
            burst_type = grid[0] if grid else 0
            points = grid[1] if grid else None
            classes, original_real, original_imag = dsp.map_grid(
                settings.width, settings.modulation, settings.reserved, burst_type, points)
            block = self.carrier_block(classes, original_real, original_imag,
                                       settings.threshold, self.radii[settings.modulation])

            # The level of this load scales the new block once, so the block keeps it in the
            # two later bursts that it feeds as a past block.
            if settings.level:
                block = dsp.scale_block(block, settings.level)
            blocks = [block] + state.past
            samples = dsp.polyphase_filter(blocks, self.taps, self.counters)
            taps_nonzero = [not dsp.is_zero_block(block) for block in blocks]
            self.bursts.append(Burst(burst_edge, carrier, underrun, samples, taps_nonzero))
            state.past = [None if dsp.is_zero_block(block) else block, state.past[0]]
            state.busy_until = burst_edge + dsp.BURST_SAMPLES
        else:
            state.past = [None, None]
        self.decisions.append(Decision(edge, carrier, self.symbol, processed, settings.enable, tail,
                                       underrun, burst_edge))

    def carrier_block(self, classes, original_real, original_imag, threshold, radius):
        key = (tuple(classes), tuple(original_real), tuple(original_imag), threshold, radius)
        cached = BLOCK_CACHE.get(key)
        if cached is None:
            counters = dsp.Counters()
            block = dsp.carrier_symbol(classes, original_real, original_imag, threshold, radius, counters)
            cached = (block, counters)
            BLOCK_CACHE[key] = cached
        block, counters = cached
        for name, value in vars(counters).items():
            setattr(self.counters, name, getattr(self.counters, name) + value)
        return block

    # MAIN LOOP

    def run(self):
        coder_edge = 1
        reset_index = 0
        for edge in range(1, self.end_edge + 1):
            time_ps = core_time(edge)
            while True:
                next_coder_ps = coder_time(coder_edge)
                next_reset_ps = self.resets[reset_index].fall_ps if reset_index < len(self.resets) else None
                if next_reset_ps is not None and next_reset_ps <= time_ps and next_reset_ps <= next_coder_ps:
                    self.apply_reset(self.resets[reset_index])
                    reset_index += 1
                elif next_coder_ps <= time_ps:
                    self.coder_edge(coder_edge)
                    coder_edge += 1
                else:
                    break
            if self.core_in_reset(edge):
                self.strobe_previous = False
                continue
            self.strobe_edge(edge)
            self.schedule_edge(edge)
            if not self.core_side_flushed(edge):
                self.parser_edge(edge)
        if self.packet is not None:
            self.packet["record"].outcome = "open"
        if self.blocked is not None:
            self.blocked["record"].outcome = "waiting"
        return self.bursts

    # EXPECTED FILE

    def expect_words(self):
        bursts = []
        for burst in sorted(self.bursts, key=lambda burst: burst.edge):
            if burst.edge + burst.shown - 1 >= self.end_edge:
                if burst.edge <= self.end_edge:
                    raise ValueError("the run ends inside the burst at edge %d" % burst.edge)
                continue
            bursts.append(burst)
        words = [len(bursts)]
        for burst in bursts:
            cut = burst.shown if burst.shown < dsp.BURST_SAMPLES else 0
            words.append(burst.edge)
            words.append((cut << 8) | (int(burst.underrun) << 3) | burst.carrier)
            for index, (sample_real, sample_imag) in enumerate(burst.samples):
                if index >= burst.shown:
                    sample_real = sample_imag = 0
                words.append(((sample_real & 0xFFFF) << 16) | (sample_imag & 0xFFFF))
        return words
