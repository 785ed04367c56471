#!/usr/bin/env python3
import cmath
import math
import os
import random
import sys
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import txm_dsp as dsp
import txm_model as model
import txm_packets as packets

# Tolerances against floating point. The forward transform leaves its last four stages unscaled,
# so the rounding of the first three is amplified up to sixteen times.
INVERSE_MAX_ERROR = 3.0
INVERSE_RMS_ERROR = 1.0
FORWARD_MAX_ERROR = 28.0
FORWARD_RMS_ERROR = 4.5
ROUND_TRIP_GAIN_ERROR = 0.005
LIMITER_RELATIVE_ERROR = 0.002
LIMITER_ABSOLUTE_ERROR = 1.5


def dft(values, sign, scale):
    size = len(values)
    return [scale * sum(values[n] * cmath.exp(sign * 2j * math.pi * n * k / size) for n in range(size))
            for k in range(size)]


def errors(measured, reference):
    differences = [abs(a - b) for a, b in zip(measured, reference)]
    return max(differences), math.sqrt(sum(d * d for d in differences) / len(differences))


def bit_reversed(values):
    return [values[dsp.BIT_REVERSE[entry]] for entry in range(dsp.POINTS)]


class TransformTest(unittest.TestCase):
    def setUp(self):
        self.random = random.Random(11)

    def test_inverse_against_float(self):
        for _ in range(20):
            spectrum = [complex(self.random.randint(-4000, 4000), self.random.randint(-4000, 4000))
                        for _ in range(dsp.POINTS)]
            real, imag = dsp.inverse_transform(bit_reversed([int(v.real) for v in spectrum]),
                                               bit_reversed([int(v.imag) for v in spectrum]))
            reference = dft(spectrum, +1, 1 / 16)
            largest, rms = errors([complex(r, i) for r, i in zip(real, imag)], reference)
            self.assertLessEqual(largest, INVERSE_MAX_ERROR)
            self.assertLessEqual(rms, INVERSE_RMS_ERROR)

    def test_forward_against_float(self):
        for _ in range(20):
            real = [self.random.randint(-8000, 8000) for _ in range(dsp.POINTS)]
            imag = [self.random.randint(-8000, 8000) for _ in range(dsp.POINTS)]
            out_real, out_imag = dsp.forward_transform(real, imag)
            spectrum = [complex(out_real[dsp.BIT_REVERSE[k]], out_imag[dsp.BIT_REVERSE[k]]) for k in range(dsp.POINTS)]
            reference = dft([complex(r, i) for r, i in zip(real, imag)], -1, 1 / 8)
            largest, rms = errors(spectrum, reference)
            self.assertLessEqual(largest, FORWARD_MAX_ERROR)
            self.assertLessEqual(rms, FORWARD_RMS_ERROR)

    def test_round_trip_gain(self):
        for modulation in range(3):
            points = [self.random.randrange(64) for _ in range(48)]
            _, real, imag = dsp.map_grid(3, modulation, 0, 0, points)
            time_real, time_imag = dsp.inverse_transform(bit_reversed(real), bit_reversed(imag))
            out_real, out_imag = dsp.forward_transform(time_real, time_imag)
            original = [complex(real[k], imag[k]) for k in range(dsp.POINTS)]
            result = [complex(out_real[dsp.BIT_REVERSE[k]], out_imag[dsp.BIT_REVERSE[k]]) for k in range(dsp.POINTS)]
            gain = sum((r * o.conjugate()).real for r, o in zip(result, original)) / sum(abs(o) ** 2 for o in original)
            self.assertAlmostEqual(gain, 1.0, delta=ROUND_TRIP_GAIN_ERROR)

    def test_twiddles(self):
        self.assertEqual((dsp.COSINE[0], dsp.SINE[0]), (16384, 0))
        self.assertEqual((dsp.COSINE[32], dsp.SINE[32]), (0, 16384))
        self.assertEqual((dsp.COSINE[16], dsp.SINE[16]), (11585, 11585))

    def test_saturation(self):
        real, imag = dsp.forward_transform([30000] * dsp.POINTS, [-30000] * dsp.POINTS)
        self.assertEqual((real[0], imag[0]), (32767, -32768))
        self.assertTrue(all(value == 0 for value in real[1:] + imag[1:]))


class LimiterTest(unittest.TestCase):
    def setUp(self):
        self.random = random.Random(12)

    def test_table_ends(self):
        self.assertEqual(dsp.RECIPROCAL_ROOT[16], 32768)
        self.assertEqual(dsp.RECIPROCAL_ROOT[64], 16384)

    def test_short_vectors_pass(self):
        for _ in range(2000):
            radius = self.random.randint(0, 65535)
            value = (self.random.randint(-32768, 32767), self.random.randint(-32768, 32767))
            if value[0] ** 2 + value[1] ** 2 <= radius ** 2:
                self.assertEqual(dsp.limit(value[0], value[1], radius), value)

    def test_magnitude_and_direction(self):
        checked = 0
        while checked < 5000:
            value = (self.random.randint(-32768, 32767), self.random.randint(-32768, 32767))
            magnitude = math.hypot(*value)
            radius = self.random.randint(1, int(magnitude)) if magnitude >= 1 else 0
            if value[0] ** 2 + value[1] ** 2 <= radius ** 2:
                continue
            checked += 1
            out = dsp.limit(value[0], value[1], radius)
            self.assertLessEqual(abs(math.hypot(*out) - radius), radius * LIMITER_RELATIVE_ERROR + LIMITER_ABSOLUTE_ERROR)
            cross = (value[0] * out[1] - value[1] * out[0]) / magnitude
            self.assertLessEqual(abs(cross), LIMITER_ABSOLUTE_ERROR)

    def test_zero_radius(self):
        self.assertEqual(dsp.limit(1234, -5678, 0), (0, 0))
        self.assertEqual(dsp.limit(0, 0, 0), (0, 0))

    def test_extremes(self):
        out = dsp.limit(-32768, -32768, 46340)
        self.assertLessEqual(abs(math.hypot(*out) - 46340), 46340 * LIMITER_RELATIVE_ERROR + LIMITER_ABSOLUTE_ERROR)
        self.assertEqual(dsp.limit(3, 4, 5), (3, 4))
        self.assertEqual(dsp.limit(1, 1, 1), (1, 1))


class MappingTest(unittest.TestCase):
    def test_levels(self):
        for modulation, bits in enumerate(dsp.MODULATION_BITS):
            levels = sorted({dsp.gray_level(code, bits) for code in range(1 << bits)})
            self.assertEqual(levels, list(range(-(1 << bits) + 1, 1 << bits, 2)))

    def test_gray_neighbours(self):
        for bits in dsp.MODULATION_BITS:
            by_level = {dsp.gray_level(code, bits): code for code in range(1 << bits)}
            for level in range(-(1 << bits) + 1, (1 << bits) - 1, 2):
                self.assertEqual(bin(by_level[level] ^ by_level[level + 2]).count("1"), 1)

    def test_points(self):
        self.assertEqual(dsp.data_value(0b10, 0), (2346, -2346))
        self.assertEqual(dsp.data_value(0b1101, 1), (1049, -1049))
        self.assertEqual(dsp.data_value(0b100011, 2), (3584, -1536))
        self.assertEqual(dsp.pilot_value(0), (2346, 2346))
        self.assertEqual(dsp.pilot_value(8), (-2346, -2346))
        self.assertEqual(dsp.sync_value(1), (-3318, 0))
        self.assertEqual(dsp.sync_value(3), (3318, 0))

    def test_equal_power(self):
        powers = []
        for modulation in range(3):
            values = [dsp.data_value(point, modulation) for point in range(64)]
            powers.append(sum(i * i + q * q for i, q in values) / len(values))
        self.assertLess(max(powers) / min(powers), 1.03)

    def test_bins(self):
        classes, real, _ = dsp.map_grid(3, 0, 7, 0, [0] * 48)
        occupied = [k for k in range(-64, 64) if classes[k % 128] in (dsp.DATA, dsp.PILOT, dsp.SYNC)]
        self.assertEqual(occupied, list(range(-24, 0)) + list(range(1, 25)))
        reserved = [k for k in range(-64, 64) if classes[k % 128] == dsp.RESERVED]
        self.assertEqual(reserved, list(range(-31, -24)) + list(range(25, 32)))
        self.assertEqual(classes[0], dsp.UNUSED)
        self.assertEqual(real[(-24) % 128], 2346)

    def test_burst_types(self):
        counts = []
        for burst_type in range(4):
            classes, _, _ = dsp.map_grid(3, 0, 0, burst_type, [0] * 48)
            counts.append(tuple(classes.count(kind) for kind in (dsp.DATA, dsp.PILOT, dsp.SYNC)))
        self.assertEqual(counts, [(42, 6, 0), (18, 6, 24), (36, 12, 0), (0, 48, 0)])


class FilterTest(unittest.TestCase):
    def test_against_float(self):
        rng = random.Random(13)
        taps = [rng.randint(-12000, 12000) for _ in range(dsp.TAPS)]
        blocks = [([rng.randint(-9000, 9000) for _ in range(128)], [rng.randint(-9000, 9000) for _ in range(128)])
                  for _ in range(3)]
        samples = dsp.polyphase_filter(blocks, taps)
        for n, (real, imag) in enumerate(samples):
            expected = sum(taps[144 * k + n] * complex(blocks[k][0][(n + 16 * k) % 128], blocks[k][1][(n + 16 * k) % 128])
                           for k in range(3)) / 32768
            self.assertLessEqual(abs(complex(real, imag) - expected), 0.75)

    def test_saturation(self):
        block = ([30000] * 128, [-30000] * 128)
        samples = dsp.polyphase_filter([block, block, block], [32767] * dsp.TAPS)
        self.assertEqual(set(samples), {(32767, -32768)})


class PacketTest(unittest.TestCase):
    def test_header_fields(self):
        word = packets.header(packets.GRID, 5, 37, 2)
        self.assertEqual(packets.decode_header(word),
                         {"type": 0, "carrier": 5, "count": 37, "burst_type": 2, "length": 12})

    def test_every_bit_matters(self):
        word = packets.header(packets.CARRIER_SETTINGS, 3, 9)
        for bit in range(32):
            self.assertIsNone(packets.decode_header(word ^ (1 << bit)), "bit %d" % bit)

    def test_unused_fields(self):
        self.assertIsNone(packets.decode_header(packets.header(packets.GLOBAL_SETTINGS, carrier=1)))
        self.assertIsNone(packets.decode_header(packets.header(packets.COEFFICIENTS, count=1)))
        self.assertIsNone(packets.decode_header(packets.header(packets.CARRIER_SETTINGS, burst_type=1)))


class ScheduleTest(unittest.TestCase):
    def run_block(self, offset):
        rng = random.Random(14)
        words = packets.coefficient_packet([1000] * dsp.TAPS)
        words += packets.global_settings_packet([100, 100, 100], offset)
        words += packets.carrier_settings_packet(0, 0, 3000, 3, 1, 0, True)
        words += packets.carrier_settings_packet(2, 0, 3000, 3, 1, 0, True)
        words += packets.grid_packet(2, 0, 0, [rng.randrange(64) for _ in range(48)])
        records = [(model.WORD, 0, 20, word) for word in words]
        records += [(model.STROBE, 0, 2000, 0), (model.STROBE, 0, 20000, 0), (model.END, 0, 45000, 0)]
        block = model.Block(records)
        block.run()
        return block

    def test_burst_edges(self):
        for offset in (0, 1023):
            block = self.run_block(offset)
            self.assertEqual([(burst.edge, burst.carrier, burst.underrun) for burst in block.bursts],
                             [(2000 + 4000 + offset, 0, True), (2000 + 4000 + offset + 2 * 3888, 2, False)])
            self.assertEqual(block.accepted_strobes, [2000])
            self.assertEqual(block.releases, [2000 + 31200 + offset])

    def test_underrun_burst_is_zero(self):
        block = self.run_block(0)
        self.assertEqual(set(block.bursts[0].samples), {(0, 0)})


class CoefficientWindowTest(unittest.TestCase):
    """A coefficient header is judged on the state that a load decision leaves. The strobe
    moves by single edges, so the header is parsed at each edge from before the decision of
    carrier 0 to after its answer."""

    OFFSETS = range(-4, 7)           # header edge less decision edge
    OFFER = 1800
    SYMBOL_CYCLES = 33000

    def setUp(self):
        rng = random.Random(19)
        self.old_taps = [rng.randint(-12000, 12000) for _ in range(dsp.TAPS)]
        self.new_taps = [rng.randint(-12000, 12000) for _ in range(dsp.TAPS)]
        self.points = [rng.randrange(64) for _ in range(48)]

    def run_block(self, early, offer, strobes):
        # carrier 1 follows the header, so that its burst shows the set in use
        tag = len(strobes) - 1
        words = packets.coefficient_packet(self.new_taps)
        words += packets.carrier_settings_packet(1, tag, 3000, 3, 1, 0, True)
        words += packets.grid_packet(1, tag, 0, self.points)
        records = [(model.WORD, 0, 20, word) for word in early]
        records += [(model.WORD, 0, offer, word) for word in words]
        records += [(model.STROBE, 0, edge, 0) for edge in strobes]
        records += [(model.END, 0, strobes[-1] + model.FIRST_SAMPLE_DELAY + 2 * model.SLOT_CYCLES, 0)]
        block = model.Block(records)
        block.run()
        return block

    def probe(self, early, offset, schedules=1):
        """The run whose last schedule decides carrier 0 `offset` edges before the header."""
        offer = self.OFFER + self.SYMBOL_CYCLES * (schedules - 1)
        header_edge = self.run_block([], offer, [offer + 5000]).packet_records[0].header_edge
        strobe = header_edge - offset - model.LOAD_DECISION_DELAY
        strobes = [strobe - self.SYMBOL_CYCLES * index for index in reversed(range(schedules))]
        block = self.run_block(early, offer, strobes)
        record = [record for record in block.packet_records
                  if record.type == packets.COEFFICIENTS and record.header_edge == header_edge][0]
        decision = [d for d in block.decisions if d.carrier == 0 and d.symbol == schedules - 1][0]
        self.assertEqual(header_edge - decision.edge, offset)
        return block, record, decision

    def carrier_bursts(self, block, carrier):
        return [burst.samples for burst in block.bursts if burst.carrier == carrier]

    def test_idle_decision(self):
        reference = self.carrier_bursts(self.run_block([], self.OFFER, [self.OFFER + 5000]), 1)
        self.assertEqual(len(reference), 1)
        for early in ([], packets.coefficient_packet(self.old_taps)):
            for offset in self.OFFSETS:
                block, record, _ = self.probe(early, offset)
                self.assertEqual(record.outcome, "loaded", "offset %d" % offset)
                self.assertEqual(self.carrier_bursts(block, 1), reference, "offset %d" % offset)

    def test_enabling_decision(self):
        early = packets.carrier_settings_packet(0, 0, 3000, 3, 2, 0, True)
        for offset in self.OFFSETS:
            _, record, decision = self.probe(early, offset)
            self.assertTrue(decision.enabled)
            self.assertEqual(record.outcome, "busy" if offset >= 0 else "loaded", "offset %d" % offset)

    def test_tail_decision(self):
        # carrier 0 runs symbol 0 and is disabled from symbol 1, whose decision leaves a tail
        early = packets.coefficient_packet(self.old_taps)
        early += packets.carrier_settings_packet(0, 0, 3000, 3, 2, 0, True)
        early += packets.carrier_settings_packet(0, 1, 3000, 3, 2, 0, False)
        for offset in self.OFFSETS:
            _, record, decision = self.probe(early, offset, schedules=2)
            self.assertTrue(decision.tail and decision.processed)
            self.assertEqual(record.outcome, "busy", "offset %d" % offset)


class SixCarrierTest(unittest.TestCase):
    def run_block(self, words, strobes, end):
        records = [(model.WORD, 0, 20, word) for word in words]
        records += [(model.STROBE, 0, strobe, 0) for strobe in strobes] + [(model.END, 0, end, 0)]
        block = model.Block(records, carriers=6)
        block.run()
        return block

    def test_schedule(self):
        words = packets.coefficient_packet([1000] * dsp.TAPS)
        for carrier in range(8):
            words += packets.carrier_settings_packet(carrier, 0, 3000, 3, 1, 0, True)
        strobe = 2000
        next_strobe = strobe + 23584 + 2
        block = self.run_block(words, [strobe, strobe + 23584, next_strobe], next_strobe + 30000)
        self.assertEqual(block.accepted_strobes, [strobe, next_strobe])
        self.assertEqual(block.releases, [strobe + 23424, next_strobe + 23424])
        self.assertEqual([burst.carrier for burst in block.bursts], list(range(6)) * 2)
        self.assertEqual(block.bursts[5].edge, strobe + 4000 + 5 * 3888)

    def test_unserved_carriers(self):
        rng = random.Random(15)
        served = packets.coefficient_packet([1000] * dsp.TAPS)
        served += packets.carrier_settings_packet(1, 0, 3000, 3, 1, 0, True)
        served += packets.grid_packet(1, 0, 0, [rng.randrange(64) for _ in range(48)])
        unserved = []
        for carrier in (6, 7):
            unserved += packets.carrier_settings_packet(carrier, 0, 3000, 3, 1, 0, True)
            unserved += packets.carrier_settings_packet(carrier, 9, 100, 0, 2, 7, False)
            unserved += packets.grid_packet(carrier, 0, 0, [rng.randrange(64) for _ in range(48)])
        plain = self.run_block(served, [2000], 30000)
        mixed = self.run_block(unserved + served, [2000], 30000)
        self.assertEqual([(burst.edge, burst.samples) for burst in mixed.bursts],
                         [(burst.edge, burst.samples) for burst in plain.bursts])
        self.assertEqual({record.outcome for record in mixed.packet_records[:6]}, {"ignored"})
        self.assertTrue(all(record.blocked_edge is None for record in mixed.packet_records))

    def test_replaced_grid_is_absent(self):
        rng = random.Random(16)
        words = packets.coefficient_packet([1000] * dsp.TAPS)
        words += packets.carrier_settings_packet(0, 0, 3000, 3, 1, 0, True)
        words += packets.grid_packet(0, 0, 0, [rng.randrange(64) for _ in range(48)])
        words += packets.grid_packet(0, 0, 0, [rng.randrange(64) for _ in range(48)])[:6]
        block = self.run_block(words, [2000], 30000)
        self.assertTrue(block.bursts[0].underrun)


class LevelTest(unittest.TestCase):
    def test_scale(self):
        block = ([-32768, 32767, 1, -1, 3, -3, 0], [5, -5, 127, -128, 128, -129, 255])
        self.assertEqual(dsp.scale_block(block, 0), block)
        self.assertEqual(dsp.scale_block(block, 128), ([-16384, 16384, 1, 0, 2, -1, 0], [3, -2, 64, -64, 64, -64, 128]))
        self.assertEqual(dsp.scale_block(block, 255), ([-128, 128, 0, 0, 0, 0, 0], [0, 0, 0, 0, 1, -1, 1]))
        self.assertEqual(dsp.scale_block(block, 1)[0][:2], [-32640, 32639])

    def run_block(self, word_one, levels):
        rng = random.Random(17)
        words = packets.coefficient_packet([1000] * dsp.TAPS)
        words += packets.global_settings_packet([100, 100, 100], 0)
        words += [packets.header(packets.CARRIER_SETTINGS, 0, 0), 3000, word_one]
        words += packets.grid_packet(0, 0, 0, [rng.randrange(64) for _ in range(48)])
        records = [(model.WORD, 0, 20, word) for word in words]
        records += [(model.STROBE, 0, 2000, 0), (model.END, 0, 8000, 0)]
        block = model.Block(records, levels=levels)
        block.run()
        return block.bursts[0].samples

    def test_level_bits(self):
        enabled = 0x80 | (1 << 2) | 3
        released = self.run_block(enabled, False)
        self.assertEqual(self.run_block(enabled | 0x7FFFFF00, False), released)
        self.assertEqual(self.run_block(enabled | 0x7FFF0000, True), released)
        self.assertNotEqual(self.run_block(enabled | 0x4000, True), released)
        self.assertEqual(self.run_block(enabled | 0x7FFF4000, True), self.run_block(enabled | 0x4000, True))


class SixCarrierLevelTest(unittest.TestCase):
    """The derivative reads the level of carriers 0 to 5 from their own banks, and each
    block keeps the level of its own load in the later bursts that it feeds."""

    LEVELS = [0, 1, 128, 255, 7, 200]
    SYMBOL_CYCLES = 33000

    def setUp(self):
        rng = random.Random(18)
        self.taps = [rng.randint(-12000, 12000) for _ in range(dsp.TAPS)]
        self.points = {(carrier, count): [rng.randrange(64) for _ in range(48)]
                       for carrier in range(6) for count in range(2)}

    def run_block(self, settings, later=()):
        # A packet of a later tag waits for the carrier's load, with every word behind it.
        words = packets.coefficient_packet(self.taps) + packets.global_settings_packet([300, 200, 100], 0)
        for carrier, tag, level in settings:
            words += packets.carrier_settings_packet(carrier, tag, 3000, 3, carrier % 3, 2, True, level)
        for (carrier, count), points in sorted(self.points.items()):
            words += packets.grid_packet(carrier, count, 0, points)
        for carrier, tag, level in later:
            words += packets.carrier_settings_packet(carrier, tag, 3000, 3, carrier % 3, 2, True, level)
        strobes = [2000, 2000 + self.SYMBOL_CYCLES]
        end = strobes[-1] + model.FIRST_SAMPLE_DELAY + 5 * model.SLOT_CYCLES + 200
        records = [(model.WORD, 0, 20, word) for word in words]
        records += [(model.STROBE, 0, strobe, 0) for strobe in strobes] + [(model.END, 0, end, 0)]
        block = model.Block(records, carriers=6, levels=True)
        block.run()
        return block

    def reference(self, carrier, levels):
        """Bursts of symbols 0 and 1 from the filter, with each block scaled by its own level."""
        blocks = []
        for count, level in enumerate(levels):
            classes, real, imag = dsp.map_grid(3, carrier % 3, 2, 0, self.points[(carrier, count)])
            block = dsp.carrier_symbol(classes, real, imag, 3000, [300, 200, 100][carrier % 3])
            blocks.append(dsp.scale_block(block, level))
        return [dsp.polyphase_filter([blocks[0], None, None], self.taps),
                dsp.polyphase_filter([blocks[1], blocks[0], None], self.taps)]

    def bursts(self, block, carrier):
        return [burst.samples for burst in block.bursts if burst.carrier == carrier]

    def test_level_per_carrier(self):
        block = self.run_block([(carrier, 0, level) for carrier, level in enumerate(self.LEVELS)])
        self.assertEqual(len(block.bursts), 12)
        for carrier, level in enumerate(self.LEVELS):
            self.assertEqual(self.bursts(block, carrier), self.reference(carrier, [level, level]), "carrier %d" % carrier)

    def test_change_by_tag(self):
        # carrier 5 at 255 for symbol 0 and at 0 from symbol 1, carrier 2 the other way round
        settings = [(carrier, 0, level) for carrier, level in enumerate(self.LEVELS)]
        settings[5] = (5, 0, 255)
        settings[2] = (2, 0, 0)
        block = self.run_block(settings, later=[(5, 1, 0), (2, 1, 255)])
        self.assertEqual(self.bursts(block, 5), self.reference(5, [255, 0]))
        self.assertEqual(self.bursts(block, 2), self.reference(2, [0, 255]))

    def test_unserved_levels(self):
        settings = [(carrier, 0, level) for carrier, level in enumerate(self.LEVELS)]
        plain = self.run_block(settings)
        mixed = self.run_block([(6, 0, 64), (7, 0, 254)] + settings)
        self.assertEqual([burst.samples for burst in mixed.bursts], [burst.samples for burst in plain.bursts])
        self.assertEqual([record.outcome for record in mixed.packet_records[2:4]], ["ignored", "ignored"])


class CaseLevelTest(unittest.TestCase):
    """The released eight-carrier cases leave bits 15:8 of settings word 1 at 0, so the
    functional ECO must give their released bursts. A level case must not."""

    RELEASED = ["workload", "settings", "underrun", "enable", "coefficients", "reset_core", "reset_coder",
                "reset_both", "strobe", "malformed", "narrow", "limits", "reset_phase", "coefficient_window",
                "reset_core_fifo", "settings_banks"]
    CASES = os.path.join(HERE, "..", "cases")

    def read(self, name, suffix):
        with open(os.path.join(self.CASES, name + suffix)) as stream:
            return [line.strip() for line in stream if line.strip() and not line.startswith("//")]

    def records(self, name):
        return [(int(line[0:2], 16), int(line[2:8], 16), int(line[8:16], 16), int(line[16:24], 16))
                for line in self.read(name, ".stim")]

    def expected(self, name):
        return [int(line, 16) for line in self.read(name, ".expect")]

    def levels_on_stream(self, records):
        words = [data for kind, _, _, data in records if kind == model.WORD]
        levels = []
        for index, word in enumerate(words[:-2]):
            fields = packets.decode_header(word)
            if fields is not None and fields["type"] == packets.CARRIER_SETTINGS:
                levels.append((words[index + 2] >> 8) & 0xFF)
        return levels

    def run_case(self, records, levels):
        block = model.Block(records, levels=levels)
        block.run()
        return block.expect_words()

    def test_released_cases(self):
        for name in self.RELEASED:
            records = self.records(name)
            self.assertEqual(set(self.levels_on_stream(records)), {0}, name)
            self.assertEqual(self.run_case(records, True), self.expected(name), name)

    def test_level_case(self):
        records = self.records("level_carriers")
        self.assertNotEqual(set(self.levels_on_stream(records)), {0})
        self.assertEqual(self.run_case(records, True), self.expected("level_carriers"))
        self.assertNotEqual(self.run_case(records, False), self.expected("level_carriers"))


class SixCaseLevelTest(CaseLevelTest):
    """The derivative's cases follow the model with levels. The runs that hold level parts
    must not give their bursts without them, and the other runs set no level."""

    LEVEL_HOSTS = ["six_unserved", "six_settings", "six_enable", "six_release", "six_reset_phase", "six_limits"]
    RELEASED = ["six_workload", "six_underrun", "six_coefficients", "six_coefficient_window", "six_reset_core",
                "six_reset_coder", "six_reset_both", "six_strobe", "six_malformed", "six_reset_cut"]

    def run_case(self, records, levels):
        block = model.Block(records, carriers=6, levels=levels)
        block.run()
        return block.expect_words()

    def test_level_case(self):
        for name in self.LEVEL_HOSTS:
            records = self.records(name)
            self.assertNotEqual(set(self.levels_on_stream(records)), {0}, name)
            self.assertEqual(self.run_case(records, True), self.expected(name), name)
            self.assertNotEqual(self.run_case(records, False), self.expected(name), name)


if __name__ == "__main__":
    unittest.main()
