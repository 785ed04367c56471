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
from txm_packets import (GRID, CARRIER_SETTINGS, GLOBAL_SETTINGS, COEFFICIENTS, header, decode_header,
                         grid_packet, carrier_settings_packet, global_settings_packet, coefficient_packet)

GENERATOR = "tests/cases/generate.py"
SYMBOL_CYCLES = 33000
FIRST_STROBE = 1500
SETUP_EDGE = 16
MINIMUM_RESET_PS = 60000
LOAD_MARGIN = 100                # interface: a packet counts if taken this many cycles before the load
TIMING_MARGIN = 12               # core cycles of doubt in the model's own stream timing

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
    def __init__(self, start, offset=0):
        self.start = start
        self.offset = offset

    def decision(self, carrier):
        return self.start + model.LOAD_DECISION_DELAY + self.offset + model.SLOT_CYCLES * carrier

    def burst(self, carrier):
        return self.start + model.FIRST_SAMPLE_DELAY + self.offset + model.SLOT_CYCLES * carrier

    def burst_end(self, carrier):
        return self.burst(carrier) + dsp.BURST_SAMPLES

    @property
    def release(self):
        return self.start + model.RELEASE_DELAY + self.offset

    @property
    def end(self):
        return self.start + model.END_DELAY + self.offset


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
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.records = []
        self.word_edge = 0

    def send(self, edge, words):
        if edge < self.word_edge:
            raise ScenarioError("%s: words offered out of order at edge %d" % (self.name, edge))
        self.word_edge = edge
        for word in words:
            self.records.append((WORD, 0, edge, word))

        # transfer of the first word, if nothing is queued ahead of it
        return first_coder_edge_after(core_time(edge)) + 1

    def strobe(self, edge, offset=0):
        self.records.append((STROBE, 0, edge, 0))
        return Schedule(edge, offset)

    def stray_strobe(self, edge):
        self.records.append((STROBE, 0, edge, 0))

    def reset(self, kind, fall_ps, length_ps):
        edge = fall_ps // CORE_PERIOD_PS
        self.records.append((kind, fall_ps - core_time(edge), edge, length_ps))
        return fall_ps + length_ps

    def figure_window(self, first, last):
        self.records.append((FIGURE_WINDOW, 0, first, last))

    def end(self, edge):
        self.records.append((END, 0, edge, 0))

    def setup(self, edge, taps, radii, offset, carriers, grids):
        """Coefficients, global settings, carrier settings and grids, as one run of words from edge."""
        self.send(edge, coefficient_packet(taps))
        self.send(edge, global_settings_packet(radii, offset))
        for carrier, tag, threshold, width, modulation, reserved, enable in carriers:
            self.send(edge, carrier_settings_packet(carrier, tag, threshold, width, modulation, reserved, enable))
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


RUNS = [workload, settings, underrun, enable, coefficients, reset_core, reset_coder, reset_both, strobe,
        malformed, narrow, limits]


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
        changes += [burst.edge + dsp.BURST_SAMPLES for burst in block.bursts]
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


def check_variants(records, expected, name):
    problems = []
    for label, timing in TIMING_VARIANTS.items():
        block = model.Block(records, timing)
        block.run()
        if block.expect_words() != expected:
            problems.append("%s: the bursts change with %s" % (name, label))
    return problems


# FILES

def write_stimulus(path, records):
    with open(path, "w") as stream:
        stream.write("// generated by %s\n" % GENERATOR)
        for kind, argument, edge, data in records:
            stream.write("%02x%06x%08x%08x\n" % (kind, argument, edge, data))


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


def main():
    failed = False
    total_edges = 0
    for build in RUNS:
        try:
            scenario = build()
        except ScenarioError as error:
            print("FAIL %s" % error)
            failed = True
            continue
        records = scenario.sorted_records()
        block = model.Block(records)
        try:
            block.run()
            expected = block.expect_words()
        except ValueError as error:
            print("FAIL %s: %s" % (scenario.name, error))
            failed = True
            continue
        problems = check_load_windows(block, scenario.name)
        problems += check_resets(block, scenario.name)
        problems += check_variants(records, expected, scenario.name)
        for problem in problems:
            print("FAIL " + problem)
        if problems:
            failed = True
            continue
        write_stimulus(os.path.join(HERE, scenario.name + ".stim"), records)
        write_expected(os.path.join(HERE, scenario.name + ".expect"), expected)
        summary(scenario.name, block, block.end_edge)
        total_edges += block.end_edge
    print("total %d core edges" % total_edges)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
