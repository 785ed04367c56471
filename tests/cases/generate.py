#!/usr/bin/env python3
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import txm_dsp as dsp
import txm_model as model
from txm_model import (WORD, STROBE, CORE_RESET, CODER_RESET, BOTH_RESET, FIGURE_WINDOW, END,
                       CORE_PERIOD_PS, CODER_PERIOD_PS, core_time, coder_time,
                       first_core_edge_after, first_coder_edge_after)
from txm_packets import (GRID, CARRIER_SETTINGS, GLOBAL_SETTINGS, COEFFICIENTS, HEADER_MARK, header, decode_header,
                         grid_packet, carrier_settings_packet, global_settings_packet, coefficient_packet)

GENERATOR = "tests/cases/generate.py"
SYMBOL_CYCLES = 33000
FIRST_STROBE = 1500
SETUP_EDGE = 16
MINIMUM_RESET_PS = 60000
LOAD_MARGIN = 100                # interface: a packet counts if taken this many cycles before the load
TIMING_MARGIN = 12               # core cycles of doubt in the model's own stream timing
RESET_PHASES_PS = [100, 2000, 4000, 6000, 8000, 10000, 12000, 14000, 16000, 18000, 19900]
PHASE_SETUP_EDGES = 900          # setup words of one reset_phase step, with room to spare
PART_EDGES = 10000               # core edges 10,000 apart have the same phase to coder_clk
PART_RESET_LEAD_PS = 5000        # the reset between parts falls this long before the part's first edge
CUTS = [(5, 1), (2, 61), (4, 143)]   # carrier and samples left by a core reset inside its burst
CUT_PHASE_PS = 5000
RELEASE_LEADS = [1, 2, 3, 4, 5, 6]   # core edges from a grid header's first core edge to the release
WINDOW_OFFSETS = range(-10, 7)       # core edges from a load decision to the first after a header's transfer
WINDOW_LEAD = 20                     # core edges from a release to the first strobe tried
WINDOW_OLD_SET_EDGES = 720           # room for a whole coefficient packet before the header
WINDOW_RESET_DELAY = 30              # core edges from the end of the checked burst to the next reset
WINDOW_RESET_PHASE_PS = 5000
BANK_OFFSETS = range(-6, 3)          # core edges from the load decision of carrier 0 to the first after a header's transfer
BANK_SETTINGS_LEAD = 200             # core edges from a release to the first strobe tried, behind the settings
FIFO_RESET_DELAY = 200               # core edges from the first word of the FIFO steps to their core reset
FIFO_QUIET_EDGES = 100               # core edges from that reset's release to the next word offered

# Variants of the stream timing that the interface leaves open. Every run must give the same bursts
# under each of them, so that no case depends on the design's exact FIFO and parser latency.
TIMING_VARIANTS = {
    "offer on the edge": model.Timing(offer_delay=0),
    "slow crossing": model.Timing(sync_edges=5),
    "shallow FIFO": model.Timing(fifo_depth=6),
    "deep FIFO": model.Timing(fifo_depth=10),
    "slow resume": model.Timing(resume_edges=4),
    "fast resume": model.Timing(resume_edges=1),
}


class ScenarioError(Exception):
    pass


# SCHEDULE ARITHMETIC

class Schedule:
    def __init__(self, start, offset=0, carriers=model.CARRIERS):
        self.start = start
        self.offset = offset
        self.carriers = carriers

    def decision(self, carrier):
        return self.start + model.LOAD_DECISION_DELAY + self.offset + model.SLOT_CYCLES * carrier

    def burst(self, carrier):
        return self.start + model.FIRST_SAMPLE_DELAY + self.offset + model.SLOT_CYCLES * carrier

    def burst_end(self, carrier):
        return self.burst(carrier) + dsp.BURST_SAMPLES

    @property
    def release(self):
        return self.start + model.release_delay(self.carriers) + self.offset

    @property
    def end(self):
        return self.start + model.end_delay(self.carriers) + self.offset


# PROTOTYPES

def prototype_taps():
    # Hamming window over the three blocks. Its branches sum to 1.62 times the peak at every output,
    # so the peak is set for a branch sum of 0.9 and the output keeps headroom.
    peak = 0.9 / 1.62 * 32768
    return [int(round(peak * (0.54 - 0.46 * math.cos(2 * math.pi * (n + 0.5) / dsp.TAPS))))
            for n in range(dsp.TAPS)]


def hot_taps():
    taps = [32767] * dsp.TAPS
    taps[0] = -32768
    taps[dsp.TAPS - 1] = -32768
    return taps


def random_points(rng):
    return [rng.randrange(64) for _ in range(48)]


def peak_points(modulation, width, peak_sample):
    """Data points whose tones all add in phase on the real part of one time sample."""
    tones = dsp.WIDTH_TONES[width]
    half = tones // 2
    points = []
    for position in range(48):
        if position >= tones:
            points.append(0)
            continue
        frequency = position - half if position < half else position - half + 1
        angle = 2 * math.pi * frequency * peak_sample / dsp.POINTS
        best = max(range(64), key=lambda point: (
            dsp.data_value(point, modulation)[0] * math.cos(angle)
            - dsp.data_value(point, modulation)[1] * math.sin(angle)))
        points.append(best)
    return points


# SCENARIO

class Scenario:
    """Records of one run. Edges and times are counted from the start of the part being written."""

    def __init__(self, name, seed, carriers=model.CARRIERS, levels=False):
        self.name = name
        self.carriers = carriers
        self.levels = levels             # for the blocks that read the output level
        self.random = random.Random(seed)
        self.records = []
        self.word_edge = 0
        self.base = 0
        self.cuts = []                   # falls of the core resets meant to cut a burst
        self.end_edge = None
        self.part_starts = []

    def send(self, edge, words):
        edge += self.base
        if edge < self.word_edge:
            raise ScenarioError("%s: words offered out of order at edge %d" % (self.name, edge))
        self.word_edge = edge
        for word in words:
            self.records.append((WORD, 0, edge, word))

        # transfer of the first word, if nothing is queued ahead of it
        return first_coder_edge_after(core_time(edge)) + 1 - self.coder_base()

    def coder_base(self):
        return core_time(self.base) // CODER_PERIOD_PS

    def strobe(self, edge, offset=0):
        self.records.append((STROBE, 0, edge + self.base, 0))
        return Schedule(edge, offset, self.carriers)

    def stray_strobe(self, edge):
        self.records.append((STROBE, 0, edge + self.base, 0))

    def reset(self, kind, fall_ps, length_ps, cut=False):
        fall = fall_ps + core_time(self.base)
        edge = fall // CORE_PERIOD_PS
        self.records.append((kind, fall - core_time(edge), edge, length_ps))
        if cut:
            self.cuts.append(fall)
        return fall_ps + length_ps

    def figure_window(self, first, last):
        self.records.append((FIGURE_WINDOW, 0, first + self.base, last + self.base))

    def end(self, edge):
        self.end_edge = edge + self.base
        self.records.append((END, 0, edge + self.base, 0))

    def next_part(self):
        """Start a new part after a full reset, as the testbench gives one at the start of a run.

        The part begins on an edge where the core and coder clocks meet, so that every edge
        of the part has the same phase as in a run of its own."""
        self.records = [record for record in self.records if record[0] != END]
        # the last schedule of the part runs out before the reset
        last_edge = self.end_edge + model.end_delay(self.carriers) + 1024
        self.base = (last_edge // PART_EDGES + 1) * PART_EDGES
        self.part_starts.append(self.base)
        self.reset(BOTH_RESET, -PART_RESET_LEAD_PS, PART_RESET_LEAD_PS + model.INITIAL_RESET_RELEASE_PS)

    def setup(self, edge, taps, radii, offset, carriers, grids):
        """Coefficients, global settings, carrier settings and grids, as one run of words from edge.

        A carrier row is (carrier, tag, threshold, width, modulation, reserved, enable), with the
        output level as an eighth field where it is set."""
        self.send(edge, coefficient_packet(taps))
        self.send(edge, global_settings_packet(radii, offset))
        for row in carriers:
            self.send(edge, carrier_settings_packet(*row))
        for carrier, count, burst_type, points in grids:
            self.send(edge, grid_packet(carrier, count, burst_type, points))

    def sorted_records(self):
        order = sorted(range(len(self.records)), key=lambda index: (self.records[index][2], index))
        return [self.records[index] for index in order]


def take_time(coder_edge, word):
    """Transfer time of payload word `word` of a packet whose header goes at coder_edge."""
    return coder_time(coder_edge + word)


# RUNS

STANDARD_RADII = [700, 420, 260]


def carrier_rows(carriers, tag=0, threshold=2100, width=3, reserved=2, enable=True):
    return [(carrier, tag, threshold, width, carrier % 3, reserved, enable) for carrier in carriers]


def grid_rows(rng, carriers, counts, burst_type=0):
    return [(carrier, count, burst_type, random_points(rng)) for count in counts for carrier in carriers]


def cut_grid(scenario, edge, carrier, count, rng, kind, offset_ps, length_ps, word=6):
    """A grid packet that a reset cuts near the transfer of one of its payload words."""
    header_edge = scenario.send(edge, grid_packet(carrier, count, 0, random_points(rng)))
    fall = take_time(header_edge, word) + offset_ps
    return fall, scenario.reset(kind, fall, length_ps)


def workload():
    scenario = Scenario("workload", 1)
    rng = scenario.random
    offset = 40
    modulations = [2, 1, 0, 2, 1, 0, 2, 1]
    thresholds = [2000, 2100, 1900, 2050, 2150, 1950, 2000, 2100]
    reserved = [3, 2, 4, 1, 3, 5, 2, 0]
    carriers = [(carrier, 0, thresholds[carrier], 3, modulations[carrier], reserved[carrier], True)
                for carrier in range(8)]

    def burst_type(carrier, count):
        return 3 if (carrier, count) == (5, 1) else (carrier + count) % 3

    grids = [(carrier, count, burst_type(carrier, count), random_points(rng))
             for count in (0, 1) for carrier in range(8)]
    scenario.setup(SETUP_EDGE, prototype_taps(), STANDARD_RADII, offset, carriers, grids)
    # Six symbols, so that ring position 5 is played. Its carriers 2 to 7 lie in the second slot-grid memory.
    schedules = [scenario.strobe(FIRST_STROBE + SYMBOL_CYCLES * index, offset) for index in range(6)]

    # grids two symbols ahead while the schedules run
    for index, schedule in enumerate(schedules):
        count = index + 2
        for carrier in range(8):
            scenario.send(schedule.start + 2000,
                          grid_packet(carrier, count, burst_type(carrier, count), random_points(rng)))

    last = schedules[-1]
    scenario.figure_window(last.burst(0) - 1, last.burst(7) + 1)
    scenario.end(last.burst_end(7) + 100)
    return scenario


def underrun():
    scenario = Scenario("underrun", 2)
    rng = scenario.random
    carriers = carrier_rows(range(8))
    grids = grid_rows(rng, [0, 3, 4, 5, 6], [0]) + grid_rows(rng, [0], [1])  # none for carrier 7
    scenario.setup(SETUP_EDGE, prototype_taps(), STANDARD_RADII, 0, carriers, grids)
    first = scenario.strobe(FIRST_STROBE)
    second = scenario.strobe(FIRST_STROBE + SYMBOL_CYCLES)

    # carrier 1: eight words before its load, the last four after it
    late = grid_packet(1, 0, 0, random_points(rng))
    scenario.send(first.decision(1) - 600, late[:9])
    scenario.send(first.decision(1) + 50, late[9:])

    # carrier 2: a grid for the played symbol after its load is dropped
    scenario.send(first.decision(2) + 300, grid_packet(2, 0, 1, random_points(rng)))

    # carrier 0 fills its ring, and count 10 waits for the release
    for count in range(2, 10):
        scenario.send(first.decision(2) + 400, grid_packet(0, count, 2, random_points(rng)))
    scenario.send(first.decision(2) + 400, grid_packet(0, 10, 0, random_points(rng)))
    for carrier, count, burst_type, points in grid_rows(rng, [1, 2, 3, 4, 6, 7], [1], 2):
        scenario.send(first.decision(2) + 400, grid_packet(carrier, count, burst_type, points))

    # a grid 63 symbols ahead is late
    scenario.send(first.release + 400, grid_packet(3, 0, 0, random_points(rng)))

    # carrier 6 again for symbol 1: header alone, so the payload starts on an empty FIFO
    replacement = grid_packet(6, 1, 0, random_points(rng))
    scenario.send(second.decision(2), replacement[:1])
    scenario.send(second.decision(2) + 200, replacement[1:])

    # carrier 5 again for symbol 1: header before its load, last word after it
    late = grid_packet(5, 1, 0, random_points(rng))
    scenario.send(second.decision(5) - 40, late[:12])
    scenario.send(second.decision(5) + 30, late[12:])
    scenario.end(second.burst_end(7) + 100)
    return scenario


def settings():
    scenario = Scenario("settings", 3)
    rng = scenario.random
    carriers = carrier_rows([0, 1, 3])
    carriers.append((2, 0, 2000, 3, 1, 2, True))
    carriers.append((2, 0, 2500, 2, 2, 5, True))
    grids = grid_rows(rng, [0, 1, 3], [0, 1, 2]) + grid_rows(rng, [2], range(10))
    scenario.setup(SETUP_EDGE, prototype_taps(), STANDARD_RADII, 0, carriers, grids)
    schedules = [scenario.strobe(FIRST_STROBE + SYMBOL_CYCLES * index) for index in range(3)]
    first, second, third = schedules

    # radii change between the loads of carriers 1 and 2
    scenario.send(first.decision(1) + 1000, global_settings_packet([500, 300, 150], 0))

    # while carrier 2 is processed: a tag in the past, then a future tag that waits on it
    scenario.send(first.decision(2) + 1500, carrier_settings_packet(2, 63, 1800, 3, 0, 7, True))
    scenario.send(first.decision(2) + 1600, carrier_settings_packet(2, 2, 900, 1, 1, 0, True))

    # queued behind the wait
    scenario.send(first.decision(3) + 100, global_settings_packet([600, 250, 200], 0))
    scenario.send(first.decision(3) + 100, carrier_settings_packet(3, 1, 1600, 3, 0, 4, True))

    # the same tag again while carrier 2 is processed replaces the waiting packet
    scenario.send(second.decision(2) + 2000, carrier_settings_packet(2, 2, 1200, 1, 2, 1, True))

    # the current tag during the filter pass waits for the next load
    scenario.send(third.burst(2) + 50, carrier_settings_packet(2, 2, 700, 0, 0, 3, True))
    scenario.end(third.burst_end(3) + 100)
    return scenario


def enable():
    scenario = Scenario("enable", 4)
    rng = scenario.random
    carriers = carrier_rows([0, 1, 2, 4, 5, 6, 7]) + carrier_rows([3], tag=1)
    grids = grid_rows(rng, range(8), [0, 1, 2]) + grid_rows(rng, [0, 2, 3, 5, 6, 7], [3]) + grid_rows(rng, [0], [4])
    scenario.setup(SETUP_EDGE, prototype_taps(), STANDARD_RADII, 0, carriers, grids)
    schedules = [scenario.strobe(FIRST_STROBE + SYMBOL_CYCLES * index) for index in range(5)]

    # carriers 0, 1 and 4 run their tails and go idle, carrier 2 is enabled again during its tails
    for carrier in (0, 1, 2):
        scenario.send(schedules[0].decision(2) + 200, carrier_settings_packet(carrier, 1, 2100, 3, 1, 2, False))
    scenario.send(schedules[0].decision(5) + 200, carrier_settings_packet(4, 1, 2100, 3, 1, 2, False))
    scenario.send(schedules[1].decision(2) + 200, carrier_settings_packet(2, 2, 2100, 3, 2, 2, True))

    # carrier 0 is enabled again after an idle slot
    scenario.send(schedules[1].decision(2) + 200, carrier_settings_packet(0, 4, 2100, 3, 0, 3, True))
    scenario.end(schedules[4].burst_end(0) + 100)
    return scenario


def coefficients():
    scenario = Scenario("coefficients", 5)
    rng = scenario.random
    carriers = carrier_rows(range(4), tag=1)
    grids = grid_rows(rng, range(4), [0, 1])
    scenario.setup(SETUP_EDGE, prototype_taps(), STANDARD_RADII, 0, carriers, grids)
    first = scenario.strobe(FIRST_STROBE)
    second = scenario.strobe(FIRST_STROBE + SYMBOL_CYCLES)

    # every carrier idle: a load cut by a header, then a complete one
    replacement = [int(0.8 * tap) - 37 for tap in prototype_taps()]
    partial = coefficient_packet([rng.randrange(-30000, 30000) for _ in range(dsp.TAPS)])[:201]
    scenario.send(first.decision(4), partial)
    scenario.send(first.decision(4), global_settings_packet(STANDARD_RADII, 0))
    scenario.send(first.decision(4), coefficient_packet(replacement))

    # carriers enabled: a load during traffic is dropped whole
    scenario.send(second.decision(0) + 200, coefficient_packet(hot_taps()))
    scenario.end(second.burst_end(3) + 100)
    return scenario


def reset_core():
    scenario = Scenario("reset_core", 6)
    rng = scenario.random
    scenario.setup(SETUP_EDGE, prototype_taps(), STANDARD_RADII, 30, carrier_rows(range(8)),
                   grid_rows(rng, range(8), [0, 1]))
    first = scenario.strobe(FIRST_STROBE, 30)

    # between the bursts of carriers 3 and 4, inside a grid packet
    fall, release = cut_grid(scenario, first.burst_end(3) + 500, 0, 2, rng, CORE_RESET, 5000, 250000)
    release_edge = first_core_edge_after(release)
    scenario.setup(first_core_edge_after(fall), prototype_taps(), STANDARD_RADII, 0, carrier_rows(range(8)),
                   grid_rows(rng, range(8), [0, 1]))

    # strobe on the third edge after the release
    second = scenario.strobe(release_edge + 2, 0)

    # minimum length, between the bursts of carriers 2 and 3
    fall, release = cut_grid(scenario, second.burst_end(2) + 500, 4, 1, rng, CORE_RESET, 7000, MINIMUM_RESET_PS,
                             word=5)
    release_edge = first_core_edge_after(release)
    scenario.setup(first_core_edge_after(fall), prototype_taps(), STANDARD_RADII, 500, carrier_rows(range(8)),
                   grid_rows(rng, range(8), [0]))
    third = scenario.strobe(release_edge + 1500, 500)

    # Minimum length, falling once the filter pass of carrier 3 has started but before its first sample
    # leaves. The burst is lost whole. The filter clock stops after the release, so a sample left in
    # its pipeline would only show at the start of the next pass.
    fall = core_time(third.burst(3) - 5) + 1000
    release = scenario.reset(CORE_RESET, fall, MINIMUM_RESET_PS)
    scenario.setup(first_core_edge_after(fall), prototype_taps(), STANDARD_RADII, 0, carrier_rows(range(8)),
                   grid_rows(rng, range(8), [0]))
    fourth = scenario.strobe(first_core_edge_after(release) + 1500)
    scenario.end(fourth.burst_end(0) + 100)
    return scenario


def reset_core_fifo():
    # The bench takes twelve runs, so the FIFO steps follow the core reset run in one.
    scenario = reset_core()
    scenario.name = "reset_core_fifo"
    return fifo_steps(scenario, 15)


def fifo_steps(scenario, seed):
    """Words that stay in the FIFO's storage through a core reset. Settings that enable carrier 2
    and the global settings fill its eight entries after a part reset and are taken whole. A
    core reset follows, then a new setup that enables the last carrier alone, with grids for
    both, so carrier 2 must stay disabled. The stream is quiet for a while after the release,
    so that a read side which takes old entries again would take both packets whole."""
    scenario.next_part()
    scenario.random = random.Random(seed)
    rng = scenario.random
    stale = 2
    served = scenario.carriers - 1
    edge = first_core_edge_after(model.INITIAL_RESET_RELEASE_PS) + 2
    scenario.send(edge, carrier_settings_packet(stale, 0, 2100, 3, 1, 2, True)
                  + global_settings_packet(STANDARD_RADII, 0))
    fall = core_time(edge + FIFO_RESET_DELAY) + WINDOW_RESET_PHASE_PS
    release = scenario.reset(CORE_RESET, fall, MINIMUM_RESET_PS)
    edge = first_core_edge_after(release) + FIFO_QUIET_EDGES
    scenario.setup(edge, prototype_taps(), STANDARD_RADII, 0, carrier_rows([served]),
                   grid_rows(rng, [stale, served], [0]))
    schedule = scenario.strobe(edge + 1500)
    scenario.end(schedule.burst_end(served) + 100)
    return scenario


def reset_coder():
    scenario = Scenario("reset_coder", 7)
    rng = scenario.random
    scenario.setup(SETUP_EDGE, prototype_taps(), STANDARD_RADII, 0, carrier_rows(range(8)),
                   grid_rows(rng, range(8), [0]))
    first = scenario.strobe(FIRST_STROBE)
    second = scenario.strobe(FIRST_STROBE + SYMBOL_CYCLES)

    # one pulse in each cycle around the transfer of word 6, each followed by the whole packet again
    for carrier, offset_ps in enumerate([-25000, -5000, 3000, 15000, 28000, 41000]):
        edge = first.start + 2000 + 1500 * carrier
        cut_grid(scenario, edge, carrier, 1, rng, CODER_RESET, offset_ps, MINIMUM_RESET_PS)
        scenario.send(edge, grid_packet(carrier, 1, 1, random_points(rng)))

    # FIFO full behind a grid that waits for the ring, then radii that must reach carriers 6 and 7
    edge = first.decision(5) + 300
    header_edge = scenario.send(edge, grid_packet(7, 10, 0, random_points(rng)))
    scenario.reset(CODER_RESET, take_time(header_edge, 40), MINIMUM_RESET_PS)
    scenario.send(edge, global_settings_packet([900, 150, 120], 0))

    # FIFO empty, a word offered during the reset
    edge = first.decision(7) + 300
    scenario.reset(CODER_RESET, core_time(edge) + 4000, MINIMUM_RESET_PS)
    scenario.send(edge, grid_packet(6, 1, 2, random_points(rng)))
    scenario.send(edge, grid_packet(7, 1, 0, random_points(rng)))
    scenario.end(second.burst_end(7) + 100)
    return scenario


def reset_both():
    scenario = Scenario("reset_both", 8)
    rng = scenario.random
    scenario.setup(SETUP_EDGE, prototype_taps(), STANDARD_RADII, 0, carrier_rows(range(8)),
                   grid_rows(rng, range(8), [0, 1]))
    first = scenario.strobe(FIRST_STROBE)

    # both at once, minimum length
    fall, release = cut_grid(scenario, first.burst_end(3) + 500, 0, 2, rng, BOTH_RESET, 5000, MINIMUM_RESET_PS)
    scenario.setup(first_core_edge_after(fall), prototype_taps(), STANDARD_RADII, 0, carrier_rows(range(8)),
                   grid_rows(rng, range(8), [0]))
    second = scenario.strobe(first_core_edge_after(release) + 2)

    # overlapping, core first
    edge = second.burst_end(2) + 500
    header_edge = scenario.send(edge, grid_packet(5, 1, 0, random_points(rng)))
    fall = take_time(header_edge, 6) + 5000
    core_release = scenario.reset(CORE_RESET, fall, MINIMUM_RESET_PS)
    scenario.reset(CODER_RESET, fall + 30000, MINIMUM_RESET_PS)
    scenario.setup(first_core_edge_after(fall), prototype_taps(), STANDARD_RADII, 0, carrier_rows(range(8)),
                   grid_rows(rng, range(8), [0]))
    third = scenario.strobe(first_core_edge_after(core_release) + 2)

    # overlapping, coder first
    edge = third.burst_end(2) + 500
    header_edge = scenario.send(edge, grid_packet(6, 1, 0, random_points(rng)))
    fall = take_time(header_edge, 6) + 5000
    scenario.reset(CODER_RESET, fall, MINIMUM_RESET_PS)
    core_release = scenario.reset(CORE_RESET, fall + 20000, MINIMUM_RESET_PS)
    scenario.setup(first_core_edge_after(fall), prototype_taps(), STANDARD_RADII, 100, carrier_rows(range(8)),
                   grid_rows(rng, range(8), [0]))
    fourth = scenario.strobe(first_core_edge_after(core_release) + 1500, 100)
    scenario.end(fourth.burst_end(1) + 100)
    return scenario


def strobe():
    scenario = Scenario("strobe", 9)
    rng = scenario.random
    scenario.setup(SETUP_EDGE, prototype_taps(), STANDARD_RADII, 0, carrier_rows(range(8)),
                   grid_rows(rng, range(8), [0, 1, 2]))
    first = scenario.strobe(FIRST_STROBE)

    # early strobes: inside the schedule, then on its last edge
    scenario.stray_strobe(first.start + 20000)
    scenario.stray_strobe(first.end)
    second = scenario.strobe(first.end + 2)

    # offset 1023 from the next accepted strobe
    scenario.send(second.decision(1) + 300, global_settings_packet(STANDARD_RADII, 1023))

    # the nominal strobe is missing, so the ring fills and the stream waits with radii behind it
    for count in range(3, 12):
        scenario.send(second.release + 500, grid_packet(0, count, 0, random_points(rng)))
    scenario.send(second.release + 500, grid_packet(0, 12, 0, random_points(rng)))
    scenario.send(second.release + 500, global_settings_packet([60, 40, 30], 1023))
    third = scenario.strobe(second.start + 40000, 1023)
    scenario.end(third.burst_end(1) + 100)
    return scenario


def malformed():
    scenario = Scenario("malformed", 10)
    rng = scenario.random
    scenario.send(SETUP_EDGE, [0x00000000, 0x12345678, 0x7FFFFFFF])
    scenario.setup(SETUP_EDGE, prototype_taps(), STANDARD_RADII, 0, carrier_rows(range(8)),
                   grid_rows(rng, [0, 1, 2, 3, 4, 5, 7], [0, 1]))

    # grid for carrier 6 cut by a bit-31 word that is not a header, then cut by a settings header
    cut = grid_packet(6, 0, 0, random_points(rng))
    scenario.send(SETUP_EDGE, cut[:7] + [0x80000000] + cut[7:])
    cut = grid_packet(6, 0, 0, random_points(rng))
    scenario.send(SETUP_EDGE, cut[:5] + carrier_settings_packet(6, 0, 1500, 3, 2, 4, True))
    scenario.send(SETUP_EDGE, grid_packet(6, 0, 1, random_points(rng)) + grid_packet(6, 1, 0, random_points(rng)))

    # headers with bad sync, check and length, each followed by its payload
    bad = grid_packet(2, 0, 0, random_points(rng))
    bad[0] = header(GRID, 2, 0, 0, sync=0b100)
    scenario.send(SETUP_EDGE, bad + [0x0000ABCD])
    bad = grid_packet(3, 0, 0, random_points(rng))
    bad[0] = header(GRID, 3, 0, 0, check_flip=0x5)
    scenario.send(SETUP_EDGE, bad)
    bad = grid_packet(4, 0, 0, random_points(rng))
    scenario.send(SETUP_EDGE, [header(GRID, 4, 0, 0, length=11)] + bad[1:12])
    scenario.send(SETUP_EDGE, [header(GRID, 4, 0, 0, length=13)] + bad[1:] + [0x00000101])
    scenario.send(SETUP_EDGE, [header(GRID, 4, 0, 0, length=432)] + bad[1:])

    # unused fields set
    scenario.send(SETUP_EDGE, [header(CARRIER_SETTINGS, 5, 0, 1)] + carrier_settings_packet(5, 0, 100, 3, 2, 0, False)[1:])
    scenario.send(SETUP_EDGE, [header(GLOBAL_SETTINGS, 3, 0, 0)] + global_settings_packet([0, 0, 0], 700)[1:])
    scenario.send(SETUP_EDGE, [header(COEFFICIENTS, 0, 5, 0)] + coefficient_packet(hot_taps())[1:])

    # modulation code 3, and settings cut after the threshold word
    scenario.send(SETUP_EDGE, carrier_settings_packet(1, 0, 300, 3, 3, 1, False))
    settings_words = carrier_settings_packet(7, 0, 50, 3, 1, 6, False)
    scenario.send(SETUP_EDGE, settings_words[:2] + grid_packet(7, 2, 0, random_points(rng)))
    first = scenario.strobe(FIRST_STROBE)
    second = scenario.strobe(FIRST_STROBE + SYMBOL_CYCLES)

    # during traffic: bad check on settings and bad sync on a grid, both for symbol 1
    bad = carrier_settings_packet(0, 1, 2100, 3, 0, 2, False)
    bad[0] ^= 0x1
    scenario.send(first.decision(3), [0x00001234] + bad)
    bad = grid_packet(1, 1, 3, random_points(rng))
    bad[0] = header(GRID, 1, 1, 3, sync=0b111)
    scenario.send(first.decision(3), bad + [0x00000007, 0x7FFFFFFF])
    scenario.end(second.burst_end(1) + 100)
    return scenario


def narrow():
    scenario = Scenario("narrow", 11)
    rng = scenario.random
    widths = [0, 1, 2, 0, 1, 2, 0, 1]
    modulations = [0, 0, 1, 0, 2, 0, 0, 1]
    thresholds = [800, 1150, 1650]
    carriers = [(carrier, 0, thresholds[widths[carrier]], widths[carrier], modulations[carrier], carrier, True)
                for carrier in range(8)]
    scenario.setup(SETUP_EDGE, prototype_taps(), STANDARD_RADII, 0, carriers, [])
    for count in (0, 1):
        for carrier in range(8):
            ignored = [rng.randrange(1 << 32) for _ in range(12)]
            words = grid_packet(carrier, count, (carrier + count) % 4, random_points(rng), ignored)
            scenario.send(SETUP_EDGE, words)
    first = scenario.strobe(FIRST_STROBE)
    second = scenario.strobe(FIRST_STROBE + SYMBOL_CYCLES)
    scenario.end(second.burst_end(7) + 100)
    return scenario


def limits():
    scenario = Scenario("limits", 12)
    rng = scenario.random
    carriers = [
        (0, 0, 65535, 3, 2, 0, True),
        (1, 0, 65535, 3, 2, 0, True),
        (2, 0, 0, 3, 0, 7, True),
        (3, 0, 1, 3, 1, 3, True),
        (4, 0, 100, 2, 0, 2, True),
        (5, 0, 300, 1, 1, 5, True),
    ]
    peak = 40
    grids = []
    for count in range(3):
        sample = (peak - 16 * count) % dsp.POINTS
        grids.append((0, count, 0, peak_points(2, 3, sample)))
        grids.append((1, count, 0, [point ^ 0x24 for point in peak_points(2, 3, sample)]))
    grids += grid_rows(rng, [2, 3, 4, 5], [0, 1])
    scenario.setup(SETUP_EDGE, hot_taps(), [0, 1, 65535], 0, carriers, grids)
    schedules = [scenario.strobe(FIRST_STROBE + SYMBOL_CYCLES * index) for index in range(3)]
    scenario.end(schedules[2].burst_end(1) + 100)
    return scenario


def reset_phase():
    return phase_steps(Scenario("reset_phase", 13))


def phase_steps(scenario):
    rng = scenario.random
    words_taken = [5, 6, 7, 8, 9, 10, 11, 12, 6, 8, 10]
    edge = SETUP_EDGE

    # Each core reset falls between the transfers of two words of a grid packet, at its own point
    # of the coder period, so the word before it is taken and lost and the one after it waits. The
    # next setup follows the cut packet at once, and its coefficient header is the word that waits
    # through the reset and is taken first after the release.
    for phase_ps, taken in zip(RESET_PHASES_PS, words_taken):
        scenario.setup(edge, prototype_taps(), STANDARD_RADII, 0, carrier_rows([0]), grid_rows(rng, [0], [0]))
        schedule = scenario.strobe(edge + PHASE_SETUP_EDGES)
        edge = schedule.burst_end(0) + 150
        cut = grid_packet(0, 1, 0, random_points(rng))[:taken]
        scenario.send(edge, cut)
        first_take = first_coder_edge_after(core_time(edge))
        fall = coder_time(first_take + taken - 1) + phase_ps
        scenario.reset(CORE_RESET, fall, MINIMUM_RESET_PS)

    scenario.setup(edge, prototype_taps(), STANDARD_RADII, 0, carrier_rows([0]), grid_rows(rng, [0], [0]))
    schedule = scenario.strobe(edge + PHASE_SETUP_EDGES)
    scenario.end(schedule.burst_end(0) + 100)
    return scenario


def coefficient_window():
    # The bench takes twelve runs, so the window steps follow the coefficient run in one.
    scenario = coefficients()
    scenario.name = "coefficient_window"
    return window_steps(scenario, 14)


def window_taps(index):
    scale = 0.6 + 0.02 * index
    return [int(round(scale * tap)) - index for tap in prototype_taps()]


def window_strobe(start, offset, carriers):
    """The first strobe from start that puts a coder edge in the core cycle ending `offset`
    edges after the load decision of carrier 0, clear of both core edges around it."""
    while True:
        target = Schedule(start, 0, carriers).decision(0) + offset
        take = first_coder_edge_after(core_time(target - 1))
        phase_ps = coder_time(take) - core_time(target - 1)
        if model.MARGIN_PS <= phase_ps <= CORE_PERIOD_PS - model.MARGIN_PS:
            return start, take
        start += 1


def window_steps(scenario, seed):
    """Coefficient headers taken in each core cycle around the first load decision of a schedule,
    with every carrier idle. Each step starts from a core reset, first with no set valid and
    then behind a random set, and enables carrier 1 behind the header, so that its burst shows
    which set is in use."""
    scenario.next_part()
    scenario.random = random.Random(seed)
    rng = scenario.random
    edge = first_core_edge_after(model.INITIAL_RESET_RELEASE_PS) + 2
    steps = [(False, offset) for offset in WINDOW_OFFSETS] + [(True, offset) for offset in WINDOW_OFFSETS]
    for index, (old_set, offset) in enumerate(steps):
        start = edge + WINDOW_LEAD
        old_last = None
        if old_set:
            taps = [rng.randrange(-12000, 12000) for _ in range(dsp.TAPS)]
            old_last = scenario.send(start, coefficient_packet(taps)) + dsp.TAPS
            start += WINDOW_OLD_SET_EDGES
        start, take = window_strobe(start, offset, scenario.carriers)
        if old_last is not None and old_last + 2 >= take:
            raise ScenarioError("%s: the older set is not taken before the header of step %d" % (scenario.name, index))
        schedule = scenario.strobe(start)

        # header alone in its cycle, then the carrier that shows the set
        words = coefficient_packet(window_taps(index)) + global_settings_packet(STANDARD_RADII, 0)
        words += carrier_settings_packet(1, 0, 2100, 3, 1, 2, True) + grid_packet(1, 0, 0, random_points(rng))
        scenario.send((coder_time(take) - 1) // CORE_PERIOD_PS, words)
        if index == len(steps) - 1:
            scenario.end(schedule.burst_end(1) + 100)
            break
        fall = core_time(schedule.burst_end(1) + WINDOW_RESET_DELAY) + WINDOW_RESET_PHASE_PS
        edge = first_core_edge_after(scenario.reset(CORE_RESET, fall, MINIMUM_RESET_PS)) + 2
    return scenario


def settings_banks():
    # The bench takes twelve runs, so the bank steps follow the settings run in one.
    scenario = settings()
    scenario.name = "settings_banks"
    return bank_steps(scenario, 16)


def bank_steps(scenario, seed):
    """Coefficient headers taken in each core cycle around the load decision of carrier 0 while
    two pending banks hold settings. The load of carrier 0 takes disabled settings, and carrier
    1 holds enabled settings with a later tag, so the load leaves every carrier idle and each
    header is accepted. Carrier 2, enabled behind the header, shows the set in use."""
    scenario.next_part()
    scenario.random = random.Random(seed)
    rng = scenario.random
    edge = first_core_edge_after(model.INITIAL_RESET_RELEASE_PS) + 2
    for index, offset in enumerate(BANK_OFFSETS):
        scenario.send(edge, carrier_settings_packet(0, 0, 2100, 3, 0, 2, False)
                      + carrier_settings_packet(1, 1, 2100, 3, 1, 2, True))
        start, take = window_strobe(edge + BANK_SETTINGS_LEAD, offset, scenario.carriers)
        schedule = scenario.strobe(start)

        # header alone in its cycle, then the carrier that shows the set
        words = coefficient_packet(window_taps(index)) + global_settings_packet(STANDARD_RADII, 0)
        words += carrier_settings_packet(2, 0, 2100, 3, 2, 2, True) + grid_packet(2, 0, 0, random_points(rng))
        scenario.send((coder_time(take) - 1) // CORE_PERIOD_PS, words)
        if index == len(BANK_OFFSETS) - 1:
            scenario.end(schedule.burst_end(2) + 100)
            break
        fall = core_time(schedule.burst_end(2) + WINDOW_RESET_DELAY) + WINDOW_RESET_PHASE_PS
        edge = first_core_edge_after(scenario.reset(CORE_RESET, fall, MINIMUM_RESET_PS)) + 2
    return scenario


# SIX-CARRIER DERIVATIVE

SIX = 6


def begin(scenario, name, seed):
    """A run of its own, or the next part of a joined run with the random draws of its own."""
    if scenario is None:
        return Scenario(name, seed, SIX, levels=True)
    scenario.next_part()
    scenario.random = random.Random(seed)
    return scenario


def six_workload():
    scenario = Scenario("six_workload", 21, SIX, levels=True)
    rng = scenario.random
    offset = 40
    modulations = [2, 1, 0, 2, 1, 0]
    thresholds = [2000, 2100, 1900, 2050, 2150, 1950]
    reserved = [3, 2, 4, 1, 3, 5]
    carriers = [(carrier, 0, thresholds[carrier], 3, modulations[carrier], reserved[carrier], True)
                for carrier in range(SIX)]

    def burst_type(carrier, count):
        return 3 if (carrier, count) == (4, 1) else (carrier + count) % 3

    grids = [(carrier, count, burst_type(carrier, count), random_points(rng))
             for count in (0, 1) for carrier in range(SIX)]
    scenario.setup(SETUP_EDGE, prototype_taps(), STANDARD_RADII, offset, carriers, grids)

    # Eight symbol times, so that ring positions 5 to 7 are played. Carriers 3 to 5 of position 5
    # lie in the second slot-grid memory.
    schedules = [scenario.strobe(FIRST_STROBE + SYMBOL_CYCLES * index, offset) for index in range(8)]
    for index, schedule in enumerate(schedules[:6]):
        count = index + 2
        for carrier in range(SIX):
            scenario.send(schedule.start + 2000,
                          grid_packet(carrier, count, burst_type(carrier, count), random_points(rng)))

    # carrier 3 again for symbol 7, cut by a header, so its grid is absent
    replacement = grid_packet(3, 7, 0, random_points(rng))
    scenario.send(schedules[6].start + 3000, replacement[:5] + global_settings_packet(STANDARD_RADII, offset))

    last = schedules[-1]
    scenario.figure_window(last.burst(0) - 1, last.burst(SIX - 1) + 1)
    scenario.end(last.burst_end(SIX - 1) + 100)
    return scenario


def six_unserved():
    scenario = Scenario("six_unserved", 22, SIX, levels=True)
    rng = scenario.random
    widths = [0, 1, 2, 0, 1, 2]
    modulations = [0, 0, 1, 2, 2, 1]
    thresholds = [800, 1150, 1650]
    carriers = [(carrier, 0, thresholds[widths[carrier]], widths[carrier], modulations[carrier], carrier + 2, True)
                for carrier in range(SIX)]
    scenario.setup(SETUP_EDGE, prototype_taps(), STANDARD_RADII, 0, carriers, [])

    # settings for carriers 6 and 7 between those of the served carriers, two tags each
    for carrier in (6, 7):
        scenario.send(SETUP_EDGE, carrier_settings_packet(carrier, 0, 3000, 3, 2, 1, True))
        scenario.send(SETUP_EDGE, carrier_settings_packet(carrier, 5, 500, 1, 0, 7, False))
    for count in (0, 1, 2):
        for carrier in range(8):
            ignored = [rng.randrange(1 << 32) for _ in range(12)]
            words = grid_packet(carrier, count, (carrier + count) % 4, random_points(rng), ignored)
            scenario.send(SETUP_EDGE, words)
    first = scenario.strobe(FIRST_STROBE)

    # carriers 6 and 7 during the schedule: a grid for the played symbol, a late one, settings
    # with a third tag, and one grid for every count the ring takes
    scenario.send(first.decision(2) + 300, grid_packet(6, 0, 1, random_points(rng)))
    scenario.send(first.decision(2) + 300, grid_packet(7, 40, 0, random_points(rng)))
    scenario.send(first.decision(2) + 300, carrier_settings_packet(7, 1, 100, 0, 1, 0, True))
    for count in range(3, 10):
        scenario.send(first.decision(3) + 300, grid_packet(7, count, 2, random_points(rng)))

    # a grid for carrier 6 ten symbols ahead waits at its header for the release, with the
    # global settings and a grid for carrier 5 behind it
    scenario.send(first.decision(4) + 300, grid_packet(6, 10, 0, random_points(rng)))
    scenario.send(first.decision(4) + 300, global_settings_packet([650, 410, 250], 0))
    scenario.send(first.decision(4) + 300, grid_packet(5, 3, 0, random_points(rng)))
    second = scenario.strobe(first.start + SYMBOL_CYCLES)
    third = scenario.strobe(second.start + SYMBOL_CYCLES)
    scenario.end(third.burst_end(SIX - 1) + 100)
    return carrier_levels(scenario)


def six_settings():
    scenario = Scenario("six_settings", 23, SIX, levels=True)
    rng = scenario.random
    carriers = carrier_rows([0, 1, 3, 5])
    carriers.append((2, 0, 2000, 3, 1, 2, True))
    carriers.append((2, 0, 2500, 2, 2, 5, True))

    # carrier 4 starts at symbol 2, with headers of other tags after its packet
    carriers.append((4, 2, 1700, 3, 2, 4, True))
    grids = grid_rows(rng, [0, 1, 3, 5], [0, 1, 2]) + grid_rows(rng, [4], [2]) + grid_rows(rng, [2], range(10))
    scenario.setup(SETUP_EDGE, prototype_taps(), STANDARD_RADII, 0, carriers, grids)
    schedules = [scenario.strobe(FIRST_STROBE + SYMBOL_CYCLES * index) for index in range(3)]
    first, second, third = schedules

    # radii change between the loads of carriers 1 and 2
    scenario.send(first.decision(1) + 1000, global_settings_packet([500, 300, 150], 0))

    # while carrier 2 is processed: a tag in the past, then a future tag that waits on it
    scenario.send(first.decision(2) + 1500, carrier_settings_packet(2, 63, 1800, 3, 0, 7, True))
    scenario.send(first.decision(2) + 1600, carrier_settings_packet(2, 2, 900, 1, 1, 0, True))

    # queued behind the wait
    scenario.send(first.decision(3) + 100, global_settings_packet([600, 250, 200], 0))
    scenario.send(first.decision(3) + 100, carrier_settings_packet(3, 1, 1600, 3, 0, 4, True))

    # carrier 5 changes after the last slot, in the idle part of the symbol time
    scenario.send(first.end + 2000, carrier_settings_packet(5, 1, 1400, 2, 2, 6, True))

    # the same tag again while carrier 2 is processed replaces the waiting packet
    scenario.send(second.decision(2) + 2000, carrier_settings_packet(2, 2, 1200, 1, 2, 1, True))

    # the current tag during the filter pass waits for the next load
    scenario.send(third.burst(2) + 50, carrier_settings_packet(2, 2, 700, 0, 0, 3, True))
    scenario.end(third.burst_end(SIX - 1) + 100)
    return level_steps(scenario)


def six_underrun(scenario=None):
    scenario = begin(scenario, "six_underrun", 24)
    rng = scenario.random
    carriers = carrier_rows(range(SIX))
    grids = grid_rows(rng, [0, 3, 4], [0]) + grid_rows(rng, [0], [1])  # none for carrier 5
    scenario.setup(SETUP_EDGE, prototype_taps(), STANDARD_RADII, 0, carriers, grids)
    first = scenario.strobe(FIRST_STROBE)
    second = scenario.strobe(FIRST_STROBE + SYMBOL_CYCLES)

    # carrier 1: eight words before its load, the last four after it
    late = grid_packet(1, 0, 0, random_points(rng))
    scenario.send(first.decision(1) - 600, late[:9])
    scenario.send(first.decision(1) + 50, late[9:])

    # carrier 2: a grid for the played symbol after its load is dropped
    scenario.send(first.decision(2) + 300, grid_packet(2, 0, 1, random_points(rng)))

    # carrier 0 fills its ring, and count 10 waits for the release
    for count in range(2, 10):
        scenario.send(first.decision(2) + 400, grid_packet(0, count, 2, random_points(rng)))
    scenario.send(first.decision(2) + 400, grid_packet(0, 10, 0, random_points(rng)))
    for carrier, count, burst_type, points in grid_rows(rng, [1, 2, 3, 5], [1], 2):
        scenario.send(first.decision(2) + 400, grid_packet(carrier, count, burst_type, points))

    # a grid 63 symbols ahead is late
    scenario.send(first.release + 400, grid_packet(3, 0, 0, random_points(rng)))

    # carrier 3 again for symbol 1, cut by a header, so its grid is absent
    replacement = grid_packet(3, 1, 0, random_points(rng))
    scenario.send(first.release + 1500, replacement[:6] + global_settings_packet(STANDARD_RADII, 0))

    # carrier 4 again for symbol 1: header alone, so the payload starts on an empty FIFO
    replacement = grid_packet(4, 1, 0, random_points(rng))
    scenario.send(second.decision(2), replacement[:1])
    scenario.send(second.decision(2) + 200, replacement[1:])

    # carrier 5 again for symbol 1: header before its load, last word after it
    late = grid_packet(5, 1, 0, random_points(rng))
    scenario.send(second.decision(5) - 40, late[:12])
    scenario.send(second.decision(5) + 30, late[12:])
    scenario.end(second.burst_end(SIX - 1) + 100)
    return scenario


def six_enable():
    scenario = Scenario("six_enable", 25, SIX, levels=True)
    rng = scenario.random
    carriers = carrier_rows([0, 1, 2, 4, 5]) + carrier_rows([3], tag=1)
    grids = grid_rows(rng, range(SIX), [0, 1, 2]) + grid_rows(rng, [0, 2, 3, 5], [3]) + grid_rows(rng, [0], [4])
    scenario.setup(SETUP_EDGE, prototype_taps(), STANDARD_RADII, 0, carriers, grids)
    schedules = [scenario.strobe(FIRST_STROBE + SYMBOL_CYCLES * index) for index in range(5)]

    # carriers 0, 1 and 4 run their tails and go idle, carrier 2 is enabled again during its tails
    for carrier in (0, 1, 2):
        scenario.send(schedules[0].decision(2) + 200, carrier_settings_packet(carrier, 1, 2100, 3, 1, 2, False))
    scenario.send(schedules[0].decision(5) + 200, carrier_settings_packet(4, 1, 2100, 3, 1, 2, False))
    scenario.send(schedules[1].decision(2) + 200, carrier_settings_packet(2, 2, 2100, 3, 2, 2, True))

    # carrier 0 is enabled again after an idle slot
    scenario.send(schedules[1].decision(2) + 200, carrier_settings_packet(0, 4, 2100, 3, 0, 3, True))
    scenario.end(schedules[4].burst_end(0) + 100)
    return level_disables(scenario)


def six_coefficients():
    scenario = Scenario("six_coefficients", 26, SIX, levels=True)
    rng = scenario.random
    carriers = carrier_rows(range(4), tag=1)
    grids = grid_rows(rng, range(4), [0, 1])
    scenario.setup(SETUP_EDGE, prototype_taps(), STANDARD_RADII, 0, carriers, grids)

    # carriers 6 and 7 enabled by settings that have no bank, so they never hold a coefficient load
    scenario.send(SETUP_EDGE, carrier_settings_packet(6, 0, 2100, 3, 1, 2, True))
    scenario.send(SETUP_EDGE, carrier_settings_packet(7, 0, 2100, 3, 1, 2, True))
    first = scenario.strobe(FIRST_STROBE)
    second = scenario.strobe(FIRST_STROBE + SYMBOL_CYCLES)

    # every carrier idle: a load cut by a header, then a complete one
    replacement = [int(0.8 * tap) - 37 for tap in prototype_taps()]
    partial = coefficient_packet([rng.randrange(-30000, 30000) for _ in range(dsp.TAPS)])[:201]
    scenario.send(first.decision(4), partial)
    scenario.send(first.decision(4), global_settings_packet(STANDARD_RADII, 0))
    scenario.send(first.decision(4), coefficient_packet(replacement))

    # carriers enabled: a load during traffic is dropped whole
    scenario.send(second.decision(0) + 200, coefficient_packet(hot_taps()))
    scenario.end(second.burst_end(3) + 100)
    return scenario


def six_coefficient_window():
    scenario = six_coefficients()
    scenario.name = "six_coefficient_window"
    return window_steps(scenario, 36)


def six_reset_core(scenario=None):
    scenario = begin(scenario, "six_reset_core", 27)
    rng = scenario.random
    scenario.setup(SETUP_EDGE, prototype_taps(), STANDARD_RADII, 30, carrier_rows(range(SIX)),
                   grid_rows(rng, range(SIX), [0, 1]))
    first = scenario.strobe(FIRST_STROBE, 30)

    # between the bursts of carriers 3 and 4, inside a grid packet
    fall, release = cut_grid(scenario, first.burst_end(3) + 500, 0, 2, rng, CORE_RESET, 5000, 250000)
    release_edge = first_core_edge_after(release)
    scenario.setup(first_core_edge_after(fall), prototype_taps(), STANDARD_RADII, 0, carrier_rows(range(SIX)),
                   grid_rows(rng, range(SIX), [0, 1]))

    # strobe on the third edge after the release
    second = scenario.strobe(release_edge + 2, 0)

    # minimum length, between the bursts of carriers 2 and 3
    fall, release = cut_grid(scenario, second.burst_end(2) + 500, 4, 1, rng, CORE_RESET, 7000, MINIMUM_RESET_PS,
                             word=5)
    release_edge = first_core_edge_after(release)
    scenario.setup(first_core_edge_after(fall), prototype_taps(), STANDARD_RADII, 500, carrier_rows(range(SIX)),
                   grid_rows(rng, range(SIX), [0]))
    third = scenario.strobe(release_edge + 1500, 500)

    # Minimum length, once the filter pass of carrier 3 has started but before its first sample
    # leaves. The burst is lost whole.
    fall = core_time(third.burst(3) - 5) + 1000
    release = scenario.reset(CORE_RESET, fall, MINIMUM_RESET_PS)
    scenario.setup(first_core_edge_after(fall), prototype_taps(), STANDARD_RADII, 0, carrier_rows(range(SIX)),
                   grid_rows(rng, range(SIX), [0]))
    fourth = scenario.strobe(first_core_edge_after(release) + 1500)

    # minimum length in the idle part of the symbol time, after the sixth slot
    fall = core_time(fourth.end + 3000) + 3000
    release = scenario.reset(CORE_RESET, fall, MINIMUM_RESET_PS)
    scenario.setup(first_core_edge_after(release) + 20, prototype_taps(), STANDARD_RADII, 0,
                   carrier_rows(range(SIX)), grid_rows(rng, range(SIX), [0]))
    fifth = scenario.strobe(first_core_edge_after(release) + 1500)
    scenario.end(fifth.burst_end(1) + 100)
    return scenario


def six_reset_coder():
    scenario = Scenario("six_reset_coder", 28, SIX, levels=True)
    rng = scenario.random
    scenario.setup(SETUP_EDGE, prototype_taps(), STANDARD_RADII, 0, carrier_rows(range(SIX)),
                   grid_rows(rng, range(SIX), [0]))
    first = scenario.strobe(FIRST_STROBE)
    second = scenario.strobe(FIRST_STROBE + SYMBOL_CYCLES)

    # one pulse in each cycle around the transfer of word 6, each followed by the whole packet again
    for carrier, offset_ps in enumerate([-25000, -5000, 3000, 15000, 28000, 41000]):
        edge = first.start + 2000 + 1500 * carrier
        cut_grid(scenario, edge, carrier, 1, rng, CODER_RESET, offset_ps, MINIMUM_RESET_PS)
        scenario.send(edge, grid_packet(carrier, 1, 1, random_points(rng)))

    # FIFO full behind a grid for carrier 7 that waits for the ring, then radii for carriers 4 and 5
    edge = first.decision(3) + 300
    header_edge = scenario.send(edge, grid_packet(7, 10, 0, random_points(rng)))
    scenario.reset(CODER_RESET, take_time(header_edge, 40), MINIMUM_RESET_PS)
    scenario.send(edge, global_settings_packet([900, 150, 120], 0))

    # FIFO empty after the last slot, a word offered during the reset
    edge = first.end + 300
    scenario.reset(CODER_RESET, core_time(edge) - 20000, MINIMUM_RESET_PS)
    scenario.send(edge, grid_packet(4, 1, 2, random_points(rng)))
    scenario.send(edge, grid_packet(5, 1, 0, random_points(rng)))
    scenario.end(second.burst_end(SIX - 1) + 100)
    return fifo_steps(scenario, 37)


def six_reset_both(scenario=None):
    scenario = begin(scenario, "six_reset_both", 29)
    rng = scenario.random
    scenario.setup(SETUP_EDGE, prototype_taps(), STANDARD_RADII, 0, carrier_rows(range(SIX)),
                   grid_rows(rng, range(SIX), [0, 1]))
    first = scenario.strobe(FIRST_STROBE)

    # both at once, minimum length
    fall, release = cut_grid(scenario, first.burst_end(3) + 500, 0, 2, rng, BOTH_RESET, 5000, MINIMUM_RESET_PS)
    scenario.setup(first_core_edge_after(fall), prototype_taps(), STANDARD_RADII, 0, carrier_rows(range(SIX)),
                   grid_rows(rng, range(SIX), [0]))
    second = scenario.strobe(first_core_edge_after(release) + 2)

    # overlapping, core first
    edge = second.burst_end(2) + 500
    header_edge = scenario.send(edge, grid_packet(5, 1, 0, random_points(rng)))
    fall = take_time(header_edge, 6) + 5000
    core_release = scenario.reset(CORE_RESET, fall, MINIMUM_RESET_PS)
    scenario.reset(CODER_RESET, fall + 30000, MINIMUM_RESET_PS)
    scenario.setup(first_core_edge_after(fall), prototype_taps(), STANDARD_RADII, 0, carrier_rows(range(SIX)),
                   grid_rows(rng, range(SIX), [0]))
    third = scenario.strobe(first_core_edge_after(core_release) + 2)

    # overlapping, coder first
    edge = third.burst_end(2) + 500
    header_edge = scenario.send(edge, grid_packet(4, 1, 0, random_points(rng)))
    fall = take_time(header_edge, 6) + 5000
    scenario.reset(CODER_RESET, fall, MINIMUM_RESET_PS)
    core_release = scenario.reset(CORE_RESET, fall + 20000, MINIMUM_RESET_PS)
    scenario.setup(first_core_edge_after(fall), prototype_taps(), STANDARD_RADII, 100, carrier_rows(range(SIX)),
                   grid_rows(rng, range(SIX), [0]))
    fourth = scenario.strobe(first_core_edge_after(core_release) + 1500, 100)
    scenario.end(fourth.burst_end(1) + 100)
    return scenario


def six_strobe():
    scenario = Scenario("six_strobe", 30, SIX, levels=True)
    rng = scenario.random
    scenario.setup(SETUP_EDGE, prototype_taps(), STANDARD_RADII, 0, carrier_rows(range(SIX)),
                   grid_rows(rng, range(SIX), [0, 1, 2]))
    first = scenario.strobe(FIRST_STROBE)

    # early strobes: inside the schedule, then on its last edge; the next is accepted two
    # edges later, where an eight-carrier schedule would still run
    scenario.stray_strobe(first.start + 20000)
    scenario.stray_strobe(first.end)
    second = scenario.strobe(first.end + 2)

    # offset 1023 from the next accepted strobe
    scenario.send(second.decision(1) + 300, global_settings_packet(STANDARD_RADII, 1023))

    # the nominal strobe is missing, so the ring fills and the stream waits with radii behind it
    for count in range(3, 12):
        scenario.send(second.release + 500, grid_packet(0, count, 0, random_points(rng)))
    scenario.send(second.release + 500, grid_packet(0, 12, 0, random_points(rng)))
    scenario.send(second.release + 500, global_settings_packet([60, 40, 30], 1023))
    third = scenario.strobe(second.start + 40000, 1023)
    scenario.end(third.burst_end(1) + 100)
    return bank_steps(scenario, 38)


def six_malformed():
    scenario = Scenario("six_malformed", 31, SIX, levels=True)
    rng = scenario.random
    scenario.send(SETUP_EDGE, [0x00000000, 0x12345678, 0x7FFFFFFF])
    scenario.setup(SETUP_EDGE, prototype_taps(), STANDARD_RADII, 0, carrier_rows(range(SIX)),
                   grid_rows(rng, [0, 1, 2, 3, 5], [0, 1]))

    # grid for carrier 4 cut by a bit-31 word that is not a header, then cut by a settings header
    cut = grid_packet(4, 0, 0, random_points(rng))
    scenario.send(SETUP_EDGE, cut[:7] + [0x80000000] + cut[7:])
    cut = grid_packet(4, 0, 0, random_points(rng))
    scenario.send(SETUP_EDGE, cut[:5] + carrier_settings_packet(4, 0, 1500, 3, 2, 4, True))
    scenario.send(SETUP_EDGE, grid_packet(4, 0, 1, random_points(rng)) + grid_packet(4, 1, 0, random_points(rng)))

    # headers with bad sync, check and length, each followed by its payload
    bad = grid_packet(2, 0, 0, random_points(rng))
    bad[0] = header(GRID, 2, 0, 0, sync=0b100)
    scenario.send(SETUP_EDGE, bad + [0x0000ABCD])
    bad = grid_packet(3, 0, 0, random_points(rng))
    bad[0] = header(GRID, 3, 0, 0, check_flip=0x5)
    scenario.send(SETUP_EDGE, bad)
    bad = grid_packet(6, 0, 0, random_points(rng))
    scenario.send(SETUP_EDGE, [header(GRID, 6, 0, 0, length=11)] + bad[1:12])
    scenario.send(SETUP_EDGE, [header(GRID, 6, 0, 0, length=13)] + bad[1:] + [0x00000101])
    scenario.send(SETUP_EDGE, [header(GRID, 6, 0, 0, length=432)] + bad[1:])

    # unused fields set
    scenario.send(SETUP_EDGE, [header(CARRIER_SETTINGS, 5, 0, 1)] + carrier_settings_packet(5, 0, 100, 3, 2, 0, False)[1:])
    scenario.send(SETUP_EDGE, [header(GLOBAL_SETTINGS, 3, 0, 0)] + global_settings_packet([0, 0, 0], 700)[1:])
    scenario.send(SETUP_EDGE, [header(COEFFICIENTS, 0, 5, 0)] + coefficient_packet(hot_taps())[1:])

    # modulation code 3, settings for carrier 7 cut after the threshold word, and a grid for
    # carrier 7 whose payload holds a header for carrier 5
    scenario.send(SETUP_EDGE, carrier_settings_packet(1, 0, 300, 3, 3, 1, False))
    settings_words = carrier_settings_packet(7, 0, 50, 3, 1, 6, False)
    scenario.send(SETUP_EDGE, settings_words[:2] + grid_packet(5, 2, 0, random_points(rng)))
    cut = grid_packet(7, 0, 0, random_points(rng))
    scenario.send(SETUP_EDGE, cut[:4] + carrier_settings_packet(5, 0, 2100, 3, 2, 2, True))
    first = scenario.strobe(FIRST_STROBE)
    second = scenario.strobe(FIRST_STROBE + SYMBOL_CYCLES)

    # during traffic: bad check on settings and bad sync on a grid, both for symbol 1
    bad = carrier_settings_packet(0, 1, 2100, 3, 0, 2, False)
    bad[0] ^= 0x1
    scenario.send(first.decision(3), [0x00001234] + bad)
    bad = grid_packet(1, 1, 3, random_points(rng))
    bad[0] = header(GRID, 1, 1, 3, sync=0b111)
    scenario.send(first.decision(3), bad + [0x00000007, 0x7FFFFFFF])
    scenario.end(second.burst_end(1) + 100)
    return scenario


def six_limits():
    scenario = Scenario("six_limits", 32, SIX, levels=True)
    rng = scenario.random
    carriers = [
        (0, 0, 65535, 3, 2, 0, True),
        (1, 0, 65535, 3, 2, 0, True),
        (2, 0, 0, 3, 0, 7, True),
        (3, 0, 1, 3, 1, 3, True),
        (4, 0, 100, 2, 0, 2, True),
        (5, 0, 300, 1, 1, 5, True),
    ]
    peak = 40
    grids = []
    for count in range(3):
        sample = (peak - 16 * count) % dsp.POINTS
        grids.append((0, count, 0, peak_points(2, 3, sample)))
        grids.append((1, count, 0, [point ^ 0x24 for point in peak_points(2, 3, sample)]))
    grids += grid_rows(rng, [2, 3, 4, 5], [0, 1, 2])
    scenario.setup(SETUP_EDGE, hot_taps(), [0, 1, 65535], 0, carriers, grids)
    schedules = [scenario.strobe(FIRST_STROBE + SYMBOL_CYCLES * index) for index in range(3)]
    scenario.end(schedules[2].burst_end(SIX - 1) + 100)
    return level_peaks(scenario)


def six_reset_phase():
    return level_cuts(phase_steps(Scenario("six_reset_phase", 33, SIX, levels=True)))


def burst_cuts(scenario):
    scenario = begin(scenario, "six_burst_cuts", 34)
    rng = scenario.random

    # An underrun burst after a schedule with every grid, so that its past blocks make it
    # non-zero, is cut after its first sample.
    grids = grid_rows(rng, range(SIX), [0]) + grid_rows(rng, range(SIX - 1), [1])
    scenario.setup(SETUP_EDGE, prototype_taps(), STANDARD_RADII, 0, carrier_rows(range(SIX)), grids)
    first = scenario.strobe(FIRST_STROBE)
    schedule = scenario.strobe(first.end + 2)

    # Then bursts cut in the middle and before their last sample, each after a new setup. The
    # last schedule runs whole.
    for carrier, shown in CUTS:
        fall = core_time(schedule.burst(carrier) + shown - 1) + CUT_PHASE_PS
        release = scenario.reset(CORE_RESET, fall, MINIMUM_RESET_PS, cut=True)
        edge = first_core_edge_after(release) + 20
        scenario.setup(edge, prototype_taps(), STANDARD_RADII, 0, carrier_rows(range(SIX)),
                       grid_rows(rng, range(SIX), [0]))
        schedule = scenario.strobe(edge + 1500)
    scenario.end(schedule.burst_end(SIX - 1) + 100)
    return scenario


def six_reset_cut():
    # The bench takes twelve runs, so the two reset cases and the burst cuts share one.
    scenario = six_reset_core()
    scenario.name = "six_reset_cut"
    six_reset_both(scenario)
    return burst_cuts(scenario)


def release_headers(scenario):
    scenario = begin(scenario, "six_release_headers", 35)
    rng = scenario.random
    scenario.setup(SETUP_EDGE, prototype_taps(), STANDARD_RADII, 0, carrier_rows([0]), grid_rows(rng, [0], [0]))

    # Each schedule gets the grid of carrier 0 for the next symbol from a header alone on the
    # stream, taken so that its first core edge comes a given number of edges before the
    # release. The strobe moves by single edges until the coder edge that gives it stands
    # clear of both core edges around it. The slot grid meets the header in the cycle of the
    # release or the one before at leads 3 and 4, and the other leads keep two edges of
    # margin on either side.
    start = FIRST_STROBE
    for count, lead in enumerate(RELEASE_LEADS, 1):
        while True:
            target = Schedule(start, 0, SIX).release - lead
            take = first_coder_edge_after(core_time(target - 1))
            phase_ps = coder_time(take) - core_time(target - 1)
            if model.MARGIN_PS <= phase_ps <= CORE_PERIOD_PS - model.MARGIN_PS:
                break
            start += 1
        schedule = scenario.strobe(start)
        offer = (coder_time(take) - 1) // CORE_PERIOD_PS
        scenario.send(offer, grid_packet(0, count, count % 4, random_points(rng)))
        start = schedule.end + 2
    last = scenario.strobe(start)
    scenario.end(last.burst_end(0) + 100)
    return scenario


def six_release():
    scenario = six_underrun()
    scenario.name = "six_release"
    return level_underruns(release_headers(scenario))


SIX_RUNS = [six_workload, six_unserved, six_settings, six_underrun, six_enable, six_coefficients,
            six_coefficient_window, six_reset_core, six_reset_coder, six_reset_both, six_strobe, six_malformed,
            six_limits, six_reset_phase, six_reset_cut, six_release]


# OUTPUT LEVEL

LEVELS = [0, 1, 128, 255, 7, 64, 200, 254]


def level_rows(levels, tag=0, threshold=2100, width=3, reserved=2, enable=True):
    return [(carrier, tag, threshold, width, carrier % 3, reserved, enable, level)
            for carrier, level in enumerate(levels)]


def level_packet(carrier, tag, level, enable=True, modulation=None):
    if modulation is None:
        modulation = carrier % 3
    return carrier_settings_packet(carrier, tag, 2100, 3, modulation, 2, enable, level)


def level_carriers():
    scenario = Scenario("level_carriers", 41, levels=True)
    rng = scenario.random
    widths = [3, 3, 2, 3, 1, 3, 0, 3]
    scenario.setup(SETUP_EDGE, prototype_taps(), STANDARD_RADII, 0, [], grid_rows(rng, range(8), [0, 1]))

    # bits 30:16 of word 1 set at random, since they stay unused
    for carrier in range(8):
        words = carrier_settings_packet(carrier, 0, 2100, widths[carrier], carrier % 3, 2, True, LEVELS[carrier])
        words[2] |= rng.randrange(1 << 15) << 16
        scenario.send(SETUP_EDGE, words)

    # four symbols, so that the last two bursts of each carrier have three blocks at its level
    schedules = [scenario.strobe(FIRST_STROBE + SYMBOL_CYCLES * index) for index in range(4)]
    for index, schedule in enumerate(schedules[:2]):
        for carrier, count, burst_type, points in grid_rows(rng, range(8), [index + 2], index % 3):
            scenario.send(schedule.start + 2000, grid_packet(carrier, count, burst_type, points))
    scenario.end(schedules[-1].burst_end(7) + 100)
    return scenario


def level_change():
    scenario = Scenario("level_change", 42, levels=True)
    rng = scenario.random
    start = [0, 255, 128, 0, 64, 64, 7, 255]
    scenario.setup(SETUP_EDGE, prototype_taps(), STANDARD_RADII, 0, level_rows(start), grid_rows(rng, range(8), [0, 1]))
    schedules = [scenario.strobe(FIRST_STROBE + SYMBOL_CYCLES * index) for index in range(6)]
    first, second, third = schedules[:3]
    sends = []
    for index, schedule in enumerate(schedules[:4]):
        for carrier, count, burst_type, points in grid_rows(rng, range(8), [index + 2], (index + 1) % 3):
            sends.append((schedule.start + 2000, grid_packet(carrier, count, burst_type, points)))

    # steps from symbol 2 on: 0 to 255, 255 to 0, 128 to 1, and a tag in the past for carrier 7
    edge = first.decision(7) + 200
    sends.append((edge, level_packet(0, 2, 255)))
    sends.append((edge, level_packet(1, 2, 0)))
    sends.append((edge, level_packet(2, 2, 1)))
    sends.append((edge, level_packet(7, 63, 1)))

    # carrier 3 at symbol 3, first with 64 and then replaced under the same tag by 128
    sends.append((edge, level_packet(3, 3, 64)))
    sends.append((second.decision(7) + 200, level_packet(3, 3, 128)))

    # carrier 6 keeps its level while its modulation changes
    sends.append((second.decision(7) + 200, level_packet(6, 2, 7, modulation=0)))

    # carrier 4 during its own slot of symbol 1, with the current tag, so symbol 1 keeps 64
    sends.append((second.decision(4) + 1000, level_packet(4, 1, 200)))

    # carrier 2 again at symbol 3, so that its burst of symbol 4 holds three levels
    sends.append((third.decision(2) + 200, level_packet(2, 3, 200)))

    # carrier 5 at symbol 4, after a packet with modulation code 3 that must drop its level
    sends.append((second.decision(7) + 200, carrier_settings_packet(5, 2, 2100, 3, 3, 2, True, 255)))
    sends.append((third.decision(7) + 200, level_packet(5, 4, 254)))
    for edge, words in sorted(sends, key=lambda send: send[0]):
        scenario.send(edge, words)
    scenario.end(schedules[-1].burst_end(7) + 100)
    return scenario


def level_enable():
    scenario = Scenario("level_enable", 43, levels=True)
    rng = scenario.random
    start = [200, 128, 64, 1, 128, 1, 7, 0]

    # Underruns: carriers 4 and 5 miss their grids of symbol 1, carrier 5 that of symbol 2 as
    # well, and carrier 6 misses symbol 2, at the load where its level changes.
    grids = grid_rows(rng, range(8), [0]) + grid_rows(rng, [0, 1, 2, 3, 6, 7], [1])
    grids += grid_rows(rng, [2, 4, 7], [2])
    scenario.setup(SETUP_EDGE, prototype_taps(), STANDARD_RADII, 0, level_rows(start), grids)
    schedules = [scenario.strobe(FIRST_STROBE + SYMBOL_CYCLES * index) for index in range(6)]
    first, second, third, fourth = schedules[:4]
    sends = []
    for index, schedule in enumerate(schedules[:4]):
        carriers = [2, 4, 5, 6, 7] if index == 0 else [2, 3, 4, 5, 6, 7]
        for carrier, count, burst_type, points in grid_rows(rng, carriers, [index + 3]):
            sends.append((schedule.start + 2000, grid_packet(carrier, count, burst_type, points)))

    # Carriers 0 to 3 are disabled at symbol 1, by packets at level 0, 255, 0 and 254. Their
    # tails keep the levels of the blocks made before.
    edge = first.decision(7) + 200
    sends.append((edge, level_packet(0, 1, 0, enable=False)))
    sends.append((edge, level_packet(1, 1, 255, enable=False)))
    sends.append((edge, level_packet(2, 1, 0, enable=False)))
    sends.append((edge, level_packet(3, 1, 254, enable=False)))
    sends.append((edge, level_packet(6, 2, 200)))

    # carrier 2 enabled again during its tails at a new level, carrier 3 after an idle slot
    sends.append((second.decision(7) + 200, level_packet(2, 2, 255)))
    sends.append((second.decision(7) + 200, level_packet(3, 4, 128)))

    # carrier 7 is disabled at symbol 3 by a packet at level 128, and enabled at 255 at symbol 5
    sends.append((third.decision(7) + 200, level_packet(7, 3, 128, enable=False)))
    sends.append((fourth.decision(7) + 200, level_packet(7, 5, 255)))
    for edge, words in sorted(sends, key=lambda send: send[0]):
        scenario.send(edge, words)
    scenario.end(schedules[-1].burst_end(7) + 100)
    return scenario


def level_reset():
    scenario = Scenario("level_reset", 44, levels=True)
    rng = scenario.random
    start = [30, 255, 100, 1, 128, 200, 64, 0]
    scenario.setup(SETUP_EDGE, prototype_taps(), STANDARD_RADII, 0, level_rows(start),
                   grid_rows(rng, range(8), [0, 1, 2]))
    first = scenario.strobe(FIRST_STROBE)
    scenario.strobe(FIRST_STROBE + SYMBOL_CYCLES)
    third = scenario.strobe(FIRST_STROBE + 2 * SYMBOL_CYCLES)

    # a pending level for a later symbol, which the reset must clear
    scenario.send(first.decision(7) + 200, level_packet(3, 5, 200))

    # cut after 61 samples of carrier 2 at level 100, in a burst of three blocks
    fall = core_time(third.burst(2) + 60) + CUT_PHASE_PS
    release = scenario.reset(CORE_RESET, fall, MINIMUM_RESET_PS, cut=True)

    # Carrier 3 gets tag 0 at level 0, which would wait behind the cleared pending bank if the
    # reset kept it.
    edge = first_core_edge_after(release) + 20
    scenario.setup(edge, prototype_taps(), STANDARD_RADII, 0, level_rows([0, 0, 0, 0, 0, 255, 128, 1]),
                   grid_rows(rng, range(8), [0, 1]))
    first = scenario.strobe(edge + 1500)
    second = scenario.strobe(first.start + SYMBOL_CYCLES)

    # cut before the last sample of carrier 6 at level 128, then every carrier at level 0
    fall = core_time(second.burst(6) + 142) + CUT_PHASE_PS
    release = scenario.reset(CORE_RESET, fall, MINIMUM_RESET_PS, cut=True)
    edge = first_core_edge_after(release) + 20
    scenario.setup(edge, prototype_taps(), STANDARD_RADII, 0, level_rows([0] * 8), grid_rows(rng, range(8), [0, 1]))
    first = scenario.strobe(edge + 1500)
    second = scenario.strobe(first.start + SYMBOL_CYCLES)
    scenario.end(second.burst_end(7) + 100)
    return scenario


def level_limits():
    scenario = Scenario("level_limits", 45, levels=True)
    rng = scenario.random
    carriers = [
        (0, 0, 65535, 3, 2, 0, True, 1),
        (1, 0, 65535, 3, 2, 0, True, 255),
        (2, 0, 0, 3, 0, 7, True, 128),
        (3, 0, 1, 3, 1, 3, True, 254),
        (4, 0, 100, 2, 0, 2, True, 2),
        (5, 0, 300, 1, 1, 5, True, 127),
    ]
    peak = 40
    symbols = 6
    grids = []
    for count in range(symbols):
        sample = (peak - 16 * count) % dsp.POINTS
        grids.append((0, count, 0, peak_points(2, 3, sample)))
        grids.append((1, count, 0, [point ^ 0x24 for point in peak_points(2, 3, sample)]))
    grids += grid_rows(rng, [2, 3, 4, 5], range(symbols))
    scenario.setup(SETUP_EDGE, hot_taps(), [0, 1, 65535], 0, carriers, grids)
    schedules = [scenario.strobe(FIRST_STROBE + SYMBOL_CYCLES * index) for index in range(symbols)]

    # the two peak carriers swap levels at symbol 3
    edge = schedules[0].decision(7) + 200
    scenario.send(edge, carrier_settings_packet(0, 3, 65535, 3, 2, 0, True, 255))
    scenario.send(edge, carrier_settings_packet(1, 3, 65535, 3, 2, 0, True, 1))
    scenario.end(schedules[-1].burst_end(5) + 100)
    return scenario


LEVEL_RUNS = [level_carriers, level_change, level_enable, level_reset, level_limits]


# SIX-CARRIER LEVEL PARTS
# The derivative's bench takes twelve runs, so each level part follows the released parts of
# a run of its kind. The released parts leave bits 15:8 of word 1 at 0.

def carrier_levels(scenario):
    scenario = begin(scenario, "six_carrier_levels", 51)
    rng = scenario.random
    widths = [3, 3, 2, 3, 1, 0]
    levels = [0, 1, 128, 255, 7, 200]
    scenario.setup(SETUP_EDGE, prototype_taps(), STANDARD_RADII, 0, [], grid_rows(rng, range(SIX), [0, 1]))

    # bits 30:16 of word 1 set at random, since they stay unused
    for carrier in range(SIX):
        words = carrier_settings_packet(carrier, 0, 2100, widths[carrier], carrier % 3, 2, True, levels[carrier])
        words[2] |= rng.randrange(1 << 15) << 16
        scenario.send(SETUP_EDGE, words)

    # carriers 6 and 7 have no bank, so their levels change nothing
    scenario.send(SETUP_EDGE, level_packet(6, 0, 64))
    scenario.send(SETUP_EDGE, level_packet(7, 0, 254))

    # four symbols, so that the last two bursts of each carrier have three blocks at its level
    schedules = [scenario.strobe(FIRST_STROBE + SYMBOL_CYCLES * index) for index in range(4)]
    for index, schedule in enumerate(schedules[:2]):
        for carrier, count, burst_type, points in grid_rows(rng, range(SIX), [index + 2], index % 3):
            scenario.send(schedule.start + 2000, grid_packet(carrier, count, burst_type, points))
    scenario.end(schedules[-1].burst_end(SIX - 1) + 100)
    return scenario


def level_steps(scenario):
    scenario = begin(scenario, "six_level_steps", 52)
    rng = scenario.random
    start = [0, 255, 128, 0, 64, 7]
    scenario.setup(SETUP_EDGE, prototype_taps(), STANDARD_RADII, 0, level_rows(start),
                   grid_rows(rng, range(SIX), [0, 1]))
    schedules = [scenario.strobe(FIRST_STROBE + SYMBOL_CYCLES * index) for index in range(6)]
    first, second, third = schedules[:3]
    sends = []
    for index, schedule in enumerate(schedules[:4]):
        for carrier, count, burst_type, points in grid_rows(rng, range(SIX), [index + 2], (index + 1) % 3):
            sends.append((schedule.start + 2000, grid_packet(carrier, count, burst_type, points)))

    # steps from symbol 2 on: 0 to 255, 255 to 0, 128 to 1, and a tag in the past for carrier 5
    edge = first.decision(SIX - 1) + 200
    sends.append((edge, level_packet(0, 2, 255)))
    sends.append((edge, level_packet(1, 2, 0)))
    sends.append((edge, level_packet(2, 2, 1)))
    sends.append((edge, level_packet(5, 63, 1)))

    # carrier 3 at symbol 3, first with 64 and then replaced under the same tag by 128
    sends.append((edge, level_packet(3, 3, 64)))
    sends.append((second.decision(SIX - 1) + 200, level_packet(3, 3, 128)))

    # carrier 4 during its own slot of symbol 1, with the current tag, so symbol 1 keeps 64
    sends.append((second.decision(4) + 1000, level_packet(4, 1, 200)))

    # carrier 4 keeps its level while its modulation changes at symbol 3
    sends.append((third.decision(SIX - 1) + 200, level_packet(4, 3, 200, modulation=0)))

    # carrier 2 again at symbol 3, so that its burst of symbol 3 holds three levels
    sends.append((third.decision(2) + 200, level_packet(2, 3, 200)))

    # carrier 5 at symbol 4, after a packet with modulation code 3 that must drop its level
    sends.append((second.decision(SIX - 1) + 200, carrier_settings_packet(5, 2, 2100, 3, 3, 2, True, 255)))
    sends.append((third.decision(SIX - 1) + 200, level_packet(5, 4, 254)))
    for edge, words in sorted(sends, key=lambda send: send[0]):
        scenario.send(edge, words)
    scenario.end(schedules[-1].burst_end(SIX - 1) + 100)
    return scenario


def level_disables(scenario):
    scenario = begin(scenario, "six_level_disables", 53)
    rng = scenario.random
    start = [200, 128, 64, 1, 128, 7]
    scenario.setup(SETUP_EDGE, prototype_taps(), STANDARD_RADII, 0, level_rows(start),
                   grid_rows(rng, range(SIX), [0, 1]))
    schedules = [scenario.strobe(FIRST_STROBE + SYMBOL_CYCLES * index) for index in range(6)]
    first, second, third, fourth = schedules[:4]
    sends = []
    for index, schedule in enumerate(schedules[:4]):
        for carrier, count, burst_type, points in grid_rows(rng, range(SIX), [index + 2], index % 3):
            sends.append((schedule.start + 2000, grid_packet(carrier, count, burst_type, points)))

    # Carriers 0 to 3 are disabled at symbol 1, by packets at level 0, 255, 0 and 254. Their
    # tails keep the levels of the blocks made before.
    edge = first.decision(SIX - 1) + 200
    sends.append((edge, level_packet(0, 1, 0, enable=False)))
    sends.append((edge, level_packet(1, 1, 255, enable=False)))
    sends.append((edge, level_packet(2, 1, 0, enable=False)))
    sends.append((edge, level_packet(3, 1, 254, enable=False)))

    # carrier 2 enabled again during its tails at a new level, carrier 3 after an idle slot
    sends.append((second.decision(SIX - 1) + 200, level_packet(2, 2, 255)))
    sends.append((second.decision(SIX - 1) + 200, level_packet(3, 4, 128)))

    # carrier 5 is disabled at symbol 3 by a packet at level 128, and enabled at 255 at symbol 5
    sends.append((third.decision(SIX - 1) + 200, level_packet(5, 3, 128, enable=False)))
    sends.append((fourth.decision(SIX - 1) + 200, level_packet(5, 5, 255)))
    for edge, words in sorted(sends, key=lambda send: send[0]):
        scenario.send(edge, words)
    scenario.end(schedules[-1].burst_end(SIX - 1) + 100)
    return scenario


def level_underruns(scenario):
    scenario = begin(scenario, "six_level_underruns", 54)
    rng = scenario.random
    start = [1, 255, 128, 200, 64, 7]

    # Carriers 1 and 4 miss their grids of symbol 1, and carriers 2, 4 and 5 those of symbol
    # 2. Carriers 4 and 5 take a new level at symbol 2, the load of their empty block.
    grids = grid_rows(rng, range(SIX), [0]) + grid_rows(rng, [0, 2, 3, 5], [1]) + grid_rows(rng, [0, 1, 3], [2])
    scenario.setup(SETUP_EDGE, prototype_taps(), STANDARD_RADII, 0, level_rows(start), grids)
    schedules = [scenario.strobe(FIRST_STROBE + SYMBOL_CYCLES * index) for index in range(3)]
    edge = schedules[0].decision(SIX - 1) + 200
    scenario.send(edge, level_packet(4, 2, 255))
    scenario.send(edge, level_packet(5, 2, 0))
    scenario.end(schedules[-1].burst_end(SIX - 1) + 100)
    return scenario


def level_cuts(scenario):
    scenario = begin(scenario, "six_level_cuts", 55)
    rng = scenario.random
    start = [30, 255, 100, 1, 128, 200]
    scenario.setup(SETUP_EDGE, prototype_taps(), STANDARD_RADII, 0, level_rows(start),
                   grid_rows(rng, range(SIX), [0, 1, 2]))
    first = scenario.strobe(FIRST_STROBE)
    scenario.strobe(FIRST_STROBE + SYMBOL_CYCLES)
    third = scenario.strobe(FIRST_STROBE + 2 * SYMBOL_CYCLES)

    # a pending level for a later symbol, which the reset must clear
    scenario.send(first.decision(SIX - 1) + 200, level_packet(3, 5, 200))

    # cut after 61 samples of carrier 2 at level 100, in a burst of three blocks
    fall = core_time(third.burst(2) + 60) + CUT_PHASE_PS
    release = scenario.reset(CORE_RESET, fall, MINIMUM_RESET_PS, cut=True)

    # Carrier 3 gets tag 0 at level 0, which would wait behind the cleared pending bank if the
    # reset kept it.
    edge = first_core_edge_after(release) + 20
    scenario.setup(edge, prototype_taps(), STANDARD_RADII, 0, level_rows([0, 0, 0, 0, 255, 128]),
                   grid_rows(rng, range(SIX), [0, 1]))
    first = scenario.strobe(edge + 1500)
    second = scenario.strobe(first.start + SYMBOL_CYCLES)

    # cut before the last sample of carrier 5 at level 128, then every carrier at level 0
    fall = core_time(second.burst(5) + 142) + CUT_PHASE_PS
    release = scenario.reset(CORE_RESET, fall, MINIMUM_RESET_PS, cut=True)
    edge = first_core_edge_after(release) + 20
    scenario.setup(edge, prototype_taps(), STANDARD_RADII, 0, level_rows([0] * SIX), grid_rows(rng, range(SIX), [0, 1]))
    first = scenario.strobe(edge + 1500)
    second = scenario.strobe(first.start + SYMBOL_CYCLES)
    scenario.end(second.burst_end(SIX - 1) + 100)
    return scenario


def level_peaks(scenario):
    scenario = begin(scenario, "six_level_peaks", 56)
    rng = scenario.random
    carriers = [
        (0, 0, 65535, 3, 2, 0, True, 1),
        (1, 0, 65535, 3, 2, 0, True, 255),
        (2, 0, 0, 3, 0, 7, True, 128),
        (3, 0, 1, 3, 1, 3, True, 254),
        (4, 0, 100, 2, 0, 2, True, 2),
        (5, 0, 300, 1, 1, 5, True, 127),
    ]
    peak = 40
    symbols = 6
    grids = []
    for count in range(symbols):
        sample = (peak - 16 * count) % dsp.POINTS
        grids.append((0, count, 0, peak_points(2, 3, sample)))
        grids.append((1, count, 0, [point ^ 0x24 for point in peak_points(2, 3, sample)]))
    grids += grid_rows(rng, [2, 3, 4, 5], range(symbols))
    scenario.setup(SETUP_EDGE, hot_taps(), [0, 1, 65535], 0, carriers, grids)
    schedules = [scenario.strobe(FIRST_STROBE + SYMBOL_CYCLES * index) for index in range(symbols)]

    # the two peak carriers swap levels at symbol 3
    edge = schedules[0].decision(SIX - 1) + 200
    scenario.send(edge, carrier_settings_packet(0, 3, 65535, 3, 2, 0, True, 255))
    scenario.send(edge, carrier_settings_packet(1, 3, 65535, 3, 2, 0, True, 1))
    scenario.end(schedules[-1].burst_end(SIX - 1) + 100)
    return scenario


RUNS = [workload, settings, underrun, enable, coefficients, reset_core, reset_coder, reset_both, strobe,
        malformed, narrow, limits, reset_phase, coefficient_window, reset_core_fifo, settings_banks]
RUNS += SIX_RUNS + LEVEL_RUNS


# CHECKS

def relevant_decisions(block, record):
    if record.type == GRID:
        return [d.edge for d in block.decisions if d.carrier == record.carrier and d.symbol == record.count]
    if record.type == CARRIER_SETTINGS:
        return [d.edge for d in block.decisions if d.carrier == record.carrier]
    active = [d.edge for d in block.decisions if d.enabled or d.tail]
    if record.type == GLOBAL_SETTINGS:
        return active + block.accepted_strobes
    return active


def check_load_windows(block, name):
    """No packet may take effect within the interface's uncertainty window before a load it matters to."""
    problems = []
    for record in block.packet_records:
        if record.outcome not in ("written", "pending", "applied", "loaded"):
            continue
        gate = record.gate_edge or 0
        reference = max(first_core_edge_after(record.last_take_ps), gate)
        times = [reference]
        if record.type == COEFFICIENTS:
            times.append(first_core_edge_after(record.header_take_ps))
        for decision in relevant_decisions(block, record):
            if decision <= gate:
                continue
            for time in times:
                if decision - LOAD_MARGIN - TIMING_MARGIN < time <= decision + TIMING_MARGIN:
                    problems.append("%s: packet type %d carrier %d count %d at edge %d is within the window of "
                                    "the load or strobe at edge %d" % (name, record.type, record.carrier,
                                                                      record.count, time, decision))
    for record in block.packet_records:
        if record.type != COEFFICIENTS:
            continue
        header_edge = first_core_edge_after(record.header_take_ps)
        changes = [d.edge for d in block.decisions if d.enabled or d.tail]
        changes += [burst.edge + burst.shown for burst in block.bursts]
        for change in changes:
            if header_edge - TIMING_MARGIN < change <= header_edge + LOAD_MARGIN + TIMING_MARGIN:
                problems.append("%s: coefficient header at edge %d is near a change of carrier state at edge %d"
                                % (name, header_edge, change))
    for record in block.packet_records:
        if record.type != GRID or record.header_take_ps is None:
            continue
        header_edge = first_core_edge_after(record.header_take_ps)
        for release in block.releases:
            if header_edge - TIMING_MARGIN < release <= header_edge + LOAD_MARGIN + TIMING_MARGIN:
                distance = (record.count - record.symbol_at_header) % 64
                if distance in (31, 32, 33):
                    problems.append("%s: grid header at edge %d with distance %d is near the release at %d"
                                    % (name, header_edge, distance, release))
    return problems


def check_resets(block, name):
    problems = []
    for reset in block.resets[1:]:
        for index, (_, data) in enumerate(block.words):
            take_ps = block.take_ps[index]
            if take_ps is None or decode_header(data) is None:
                continue
            if abs(take_ps - reset.fall_ps) < 3 * CODER_PERIOD_PS:
                problems.append("%s: header taken at %d ps is near the reset at %d ps" % (name, take_ps, reset.fall_ps))
        for record in block.packet_records:
            if record.last_take_ps is not None:
                if -3 * CODER_PERIOD_PS < reset.fall_ps - record.last_take_ps < 8 * CODER_PERIOD_PS:
                    problems.append("%s: last word taken at %d ps is near the reset at %d ps"
                                    % (name, record.last_take_ps, reset.fall_ps))
        if reset.core:
            fall_edge = reset.fall_ps // CORE_PERIOD_PS
            for strobe in block.strobes:
                if fall_edge - 2 <= strobe < reset.core_release_edge:
                    problems.append("%s: strobe at edge %d meets the core reset" % (name, strobe))
    return problems


def check_cuts(block, scenario):
    """Only the resets meant to cut a burst may do so, and each ends on a sample with both parts
    non-zero, so that a port register that keeps its value through the reset shows."""
    problems = []
    cut = [burst for burst in block.bursts if burst.shown < dsp.BURST_SAMPLES]
    for burst in cut:
        falls = [fall for fall in scenario.cuts
                 if core_time(burst.edge) < fall < core_time(burst.edge + burst.shown + 1)]
        if not falls:
            problems.append("%s: a core reset cuts the burst at edge %d" % (scenario.name, burst.edge))
            continue
        sample_real, sample_imag = burst.samples[burst.shown - 1]
        if sample_real == 0 or sample_imag == 0:
            problems.append("%s: the burst at edge %d is cut after a sample with a zero part"
                            % (scenario.name, burst.edge))
    if len(cut) != len(scenario.cuts):
        problems.append("%s: %d bursts cut by %d resets meant to cut one" % (scenario.name, len(cut), len(scenario.cuts)))
    return problems


def check_parts(block, scenario):
    """Every word of a part is taken before the reset that starts the next one."""
    problems = []
    for start in scenario.part_starts:
        fall_ps = core_time(start) - PART_RESET_LEAD_PS
        for index, (edge, _) in enumerate(block.words):
            take_ps = block.take_ps[index]
            if edge < start and (take_ps is None or take_ps >= fall_ps):
                problems.append("%s: a word offered at edge %d is not taken before the part at edge %d"
                                % (scenario.name, edge, start))
                break
    return problems


def check_variants(records, expected, name, carriers, levels):
    problems = []
    for label, timing in TIMING_VARIANTS.items():
        block = model.Block(records, timing, carriers, levels)
        block.run()
        if block.expect_words() != expected:
            problems.append("%s: the bursts change with %s" % (name, label))
    return problems


# CLOCK-GATE WINDOWS

GATE_CLOSED = 1
GATE_OPEN = 2
GATE_PASSES = 3
GATE_END = 255

UNIT_FRONT = 0
UNIT_SCHEDULER = 1
UNIT_TRANSFORM = 2
UNIT_MAPPER = 3
UNIT_LIMITER = 4
UNIT_FILTER = 5
UNIT_COEFFICIENTS = 6
UNIT_BANK = 8                    # plus the carrier

SLOT_START = 160                 # load decision to slot start
SYNTHESIS_WINDOW = 464
SWEEP_WINDOW = 88
TRANSFORM_WINDOW = 456
ITERATION_WINDOW = 2 * SWEEP_WINDOW + 2 * TRANSFORM_WINDOW
FILTER_START = 3731              # slot cycle of the filter's start pulse
BLOCK_CLEAR = 4
LOAD_GRID_READS = 15
FRONT_DRAIN = 15                 # edges that the front end's pipelines take to drain
FRONT_HOLD = 24                  # edges after the last event at which the front-end gate may still pass
STREAM_DOUBT = 6                 # edges of doubt in the model's stream timing against the testbench's
FIRST_JUDGED_EDGE = 13

# The testbench offers a word for the first coder edge after its core edge, and the stream resumes
# at the fifth or sixth coder edge after a core release.
BENCH_TIMING = model.Timing(offer_delay=0, resume_edges=5)


class GatedBlock(model.Block):
    """The model, keeping the events that make each unit work."""

    def __init__(self, records, carriers, levels):
        super().__init__(records, BENCH_TIMING, carriers, levels)
        self.schedules = []
        self.parse_edges = []
        self.coefficient_writes = []
        self.bank_writes = []
        self.pending_decisions = []

    def strobe_edge(self, edge):
        accepted = len(self.accepted_strobes)
        super().strobe_edge(edge)
        if len(self.accepted_strobes) > accepted:
            self.schedules.append([edge, self.schedule["end"]])

    def apply_reset(self, reset):
        if reset.core and self.schedule is not None:
            self.schedules[-1][1] = min(self.schedules[-1][1], first_core_edge_after(reset.fall_ps) - 1)
        super().apply_reset(reset)

    def parse_word(self, data, take_ps, edge):
        self.parse_edges.append(edge)
        packet = self.packet
        super().parse_word(data, take_ps, edge)
        if packet is not None and not data & HEADER_MARK and packet["fields"]["type"] == COEFFICIENTS \
                and packet["accepted"]:
            self.coefficient_writes.append(edge)

    def finish_packet(self, packet, edge):
        super().finish_packet(packet, edge)
        if packet["record"].outcome == "pending":
            self.bank_writes.append((edge, packet["fields"]["carrier"]))

    def decide(self, edge, carrier):
        if self.carriers[carrier].pending is not None:
            self.pending_decisions.append((edge, carrier))
        super().decide(edge, carrier)


def merge_intervals(intervals):
    merged = []
    for first, last in sorted(intervals):
        if merged and first <= merged[-1][1] + 1:
            merged[-1][1] = max(merged[-1][1], last)
        else:
            merged.append([first, last])
    return merged


def gaps(intervals, first, last):
    """The parts of first..last that no interval covers."""
    result = []
    edge = first
    for start, end in merge_intervals(intervals):
        if start > last:
            break
        if start > edge:
            result.append((edge, start - 1))
        edge = max(edge, end + 1)
    if edge <= last:
        result.append((edge, last))
    return result


def group_edges(edges, spacing):
    groups = []
    for edge in sorted(edges):
        if groups and edge <= groups[-1][1] + spacing:
            groups[-1][1] = edge
            groups[-1][2] += 1
        else:
            groups.append([edge, edge, 1])
    return groups


def gate_windows(records, carriers, levels):
    """Windows in which each clock gate must pass no edge, every edge, or a number of edges."""
    block = GatedBlock(records, carriers, levels)
    block.run()
    units = list(range(UNIT_COEFFICIENTS + 1)) + [UNIT_BANK + carrier for carrier in range(carriers)]
    last_edge = block.end_edge - 1
    core_falls = [first_core_edge_after(reset.fall_ps) for reset in block.resets if reset.core]
    all_falls = [first_core_edge_after(reset.fall_ps) for reset in block.resets]
    in_reset = [(first_core_edge_after(reset.fall_ps) - 1, reset.core_release_edge + 1)
                for reset in block.resets if reset.core]
    flushes = [(first_core_edge_after(reset.fall_ps), first_core_edge_after(reset.rise_ps) + 2)
               for reset in block.resets if reset.coder]
    allowed = {unit: [] for unit in units}
    required = {unit: [] for unit in units}

    def until_reset(first, last, origin):
        for fall in core_falls:
            if origin < fall <= last:
                last = fall - 1
        return first, last

    def work(unit, first, last, before=0, after=0, every=True):
        if first <= last:
            allowed[unit].append((first - before, last + after))
            if every:
                required[unit].append((None, first, last, first))

    # scheduler
    for strobe in block.strobes:
        work(UNIT_SCHEDULER, strobe, strobe + 1)
    for start, end in block.schedules:
        work(UNIT_SCHEDULER, start, end + 1)

    # engine, filter and coefficient memory
    for decision in block.decisions:
        origin = decision.edge
        slot = decision.edge + SLOT_START
        if decision.processed:
            for unit in (UNIT_TRANSFORM, UNIT_MAPPER):
                work(unit, *until_reset(decision.edge + 3, slot + model.SLOT_CYCLES, origin))
            for iteration in range(3):
                clip = slot + SYNTHESIS_WINDOW + iteration * ITERATION_WINDOW
                for start in (clip, clip + SWEEP_WINDOW + TRANSFORM_WINDOW):
                    work(UNIT_LIMITER, *until_reset(start + 1, start + SWEEP_WINDOW, origin))
            for unit in (UNIT_FILTER, UNIT_COEFFICIENTS):
                work(unit, *until_reset(slot + FILTER_START + 1, slot + model.SLOT_CYCLES, origin))
        else:
            for unit in (UNIT_FILTER, UNIT_COEFFICIENTS):
                work(unit, *until_reset(slot + 1, slot + BLOCK_CLEAR, origin))
    for first, last, count in group_edges(block.coefficient_writes, 10):
        work(UNIT_COEFFICIENTS, first, last, STREAM_DOUBT, STREAM_DOUBT, every=False)
        required[UNIT_COEFFICIENTS].append((count, first - STREAM_DOUBT, last + STREAM_DOUBT, first - STREAM_DOUBT))

    # front end
    for decision in block.decisions:
        reads = LOAD_GRID_READS if decision.processed and decision.enabled and not decision.underrun else 2
        work(UNIT_FRONT, decision.edge + 1, decision.edge + reads + FRONT_DRAIN, every=False)
        required[UNIT_FRONT].append((None, decision.edge + 1, decision.edge + 2 + FRONT_DRAIN, decision.edge))
    for release in block.releases:
        work(UNIT_FRONT, release + 1, release + 1 + FRONT_DRAIN)
    for first, last in flushes:
        work(UNIT_FRONT, first, last, 0, FRONT_HOLD, every=False)
    for first, last, _ in group_edges(block.parse_edges, 10):
        work(UNIT_FRONT, first - STREAM_DOUBT, last, 0, FRONT_HOLD, every=False)
        required[UNIT_FRONT].append((None, first + STREAM_DOUBT, last + 10, first - STREAM_DOUBT))
    for record in block.packet_records:
        if record.blocked_edge is not None:
            end = record.gate_edge
            if end is None:
                later = [fall - 1 for fall in all_falls if fall > record.blocked_edge]
                end = min(later + [last_edge])
            work(UNIT_FRONT, record.blocked_edge, end, 0, FRONT_HOLD, every=False)
            required[UNIT_FRONT].append((None, record.blocked_edge + STREAM_DOUBT, end, record.blocked_edge))

    # settings banks
    for edge, carrier in block.bank_writes:
        work(UNIT_BANK + carrier, edge, edge, STREAM_DOUBT, STREAM_DOUBT, every=False)
        required[UNIT_BANK + carrier].append((1, edge - STREAM_DOUBT, edge + STREAM_DOUBT, edge - STREAM_DOUBT))
    for edge, carrier in block.pending_decisions:
        work(UNIT_BANK + carrier, edge + 1, edge + 1)

    # Every gate is open in a core reset, so the windows leave it out.
    outside = in_reset + [(0, FIRST_JUDGED_EDGE - 1), (last_edge + 1, block.end_edge + model.END_DELAY + 1024)]
    windows = []
    for unit in units:
        for first, last in gaps(allowed[unit] + outside, FIRST_JUDGED_EDGE, last_edge):
            windows.append((GATE_CLOSED, unit, first, last))
        for count, first, last, origin in required[unit]:
            first, last = until_reset(first, last, origin)
            pieces = gaps(outside, first, last)
            if count is None:
                windows += [(GATE_OPEN, unit, start, end) for start, end in pieces]
            elif pieces == [(first, last)]:
                windows.append((GATE_PASSES, unit | count << 8, first, last))
    windows.sort(key=lambda window: (window[2], window[1] & 0xFF))
    windows.append((GATE_END, 0, last_edge, 0))
    return windows


# FILES

def write_stimulus(path, records):
    with open(path, "w") as stream:
        stream.write("// generated by %s\n" % GENERATOR)
        for kind, argument, edge, data in records:
            stream.write("%02x%06x%08x%08x\n" % (kind, argument, edge, data))


def write_gates(path, windows):
    with open(path, "w") as stream:
        stream.write("// generated by %s\n" % GENERATOR)
        for kind, argument, first, last in windows:
            stream.write("%02x%06x%08x%08x\n" % (kind, argument, first, last))


def write_expected(path, words):
    with open(path, "w") as stream:
        stream.write("// generated by %s\n" % GENERATOR)
        for word in words:
            stream.write("%08x\n" % word)


def summary(name, block, end_edge):
    counters = block.counters
    bursts = [burst for burst in block.bursts if burst.edge + dsp.BURST_SAMPLES <= end_edge]
    underruns = sum(burst.underrun for burst in bursts)
    tails = sum(1 for decision in block.decisions
                if decision.tail and decision.processed and decision.burst_edge + dsp.BURST_SAMPLES <= end_edge)
    three_taps = sum(1 for burst in bursts if all(burst.taps_nonzero))
    clipped = counters.clipped_samples / counters.clip_samples if counters.clip_samples else 0.0
    limited = counters.limited_tones / counters.data_tones if counters.data_tones else 0.0
    outcomes = {}
    for record in block.packet_records:
        outcomes[record.outcome] = outcomes.get(record.outcome, 0) + 1
    waits = sum(1 for record in block.packet_records if record.blocked_edge is not None)
    print("%-13s edges %6d  bursts %3d  underrun %2d  tails %2d  three taps %2d  clipped %5.1f%%  "
          "limited %5.1f%%  filter sat %4d  transform sat %d  waits %d  packets %s"
          % (name, end_edge, len(bursts), underruns, tails, three_taps, 100 * clipped, 100 * limited,
             counters.filter_saturations, counters.transform_saturations, waits,
             " ".join("%s=%d" % item for item in sorted(outcomes.items()))))


def main(arguments):
    # The cases are written beside the generator, or with --out FOLDER into a folder of their own.
    folder = HERE
    if arguments[:1] == ["--out"]:
        if len(arguments) < 2:
            print("FAIL --out needs a folder")
            return 1
        folder = arguments[1]
        os.makedirs(folder, exist_ok=True)
    names = arguments[2:] if folder != HERE else arguments
    failed = False
    total_edges = 0
    for build in RUNS:
        if names and build.__name__ not in names:
            continue
        try:
            scenario = build()
        except ScenarioError as error:
            print("FAIL %s" % error)
            failed = True
            continue
        records = scenario.sorted_records()
        block = model.Block(records, carriers=scenario.carriers, levels=scenario.levels)
        try:
            block.run()
            expected = block.expect_words()
        except ValueError as error:
            print("FAIL %s: %s" % (scenario.name, error))
            failed = True
            continue
        problems = check_load_windows(block, scenario.name)
        problems += check_resets(block, scenario.name)
        problems += check_cuts(block, scenario)
        problems += check_parts(block, scenario)
        problems += check_variants(records, expected, scenario.name, scenario.carriers, scenario.levels)
        for problem in problems:
            print("FAIL " + problem)
        if problems:
            failed = True
            continue
        write_stimulus(os.path.join(folder, scenario.name + ".stim"), records)
        write_expected(os.path.join(folder, scenario.name + ".expect"), expected)
        write_gates(os.path.join(folder, scenario.name + ".gates"),
                    gate_windows(records, scenario.carriers, scenario.levels))
        summary(scenario.name, block, block.end_edge)
        total_edges += block.end_edge
    print("total %d core edges" % total_edges)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
