#!/usr/bin/env python3
import argparse
import collections
import math
import random
import sys

CLASS_DATA = 0
CLASS_PILOT = 1
CLASS_RESERVED = 2
CLASS_UNUSED = 3

PASS_GAP = 16
END_MARK = 0x8

# REFERENCE
# Transcribed from Vanderhoof-TXM plan and specification, sections Limiter, Clip pass and
# Constraint pass.

RS = {i: math.floor(16384 * math.sqrt(64 / i) + 0.5) for i in range(16, 65)}


def sat16(value):
    return max(-32768, min(32767, value))


def limit(v, r, coverage=None):
    vi, vq = v
    m = vi * vi + vq * vq
    if m <= r * r:
        if coverage is not None:
            coverage["inside"] += 1
            if m == r * r:
                coverage["magnitude equals radius"] += 1
        return v
    z = 32 - m.bit_length()
    e = z & ~1
    n_word = (m << e) % 2 ** 32
    idx = n_word >> 26
    frac = (n_word >> 20) & 63
    rs = RS[idx] - (((RS[idx] - RS[idx + 1]) * frac) >> 6)
    p = r * rs
    n = 15 - e // 2
    if n > 0:
        g = (p + 2 ** (n - 1)) >> n
    else:
        g = p
    if coverage is not None:
        coverage["limited"] += 1
        coverage[f"shift {e}"] += 1
        coverage[f"index {idx}"] += 1
        if frac == 0:
            coverage["fraction 0"] += 1
        if frac == 63:
            coverage["fraction 63"] += 1
        if g > 32767:
            coverage["gain clamped"] += 1
        if m == r * r + 1:
            coverage["magnitude just above radius"] += 1
        if r == 0:
            coverage["radius 0"] += 1
        if m == 2 ** 31:
            coverage["both parts -32768"] += 1
    g = min(g, 32767)
    return (sat16((vi * g + 2 ** 14) >> 15), sat16((vq * g + 2 ** 14) >> 15))


def constrain(x, x0, tone_class, r, coverage=None):
    if tone_class == CLASS_DATA:
        difference = (x[0] - x0[0], x[1] - x0[1])
        error = (sat16(difference[0]), sat16(difference[1]))
        if coverage is not None and error != difference:
            coverage["error saturated"] += 1
        limited = limit(error, r, coverage)
        return (sat16(x0[0] + limited[0]), sat16(x0[1] + limited[1]))
    if tone_class == CLASS_PILOT:
        return x0
    if tone_class == CLASS_RESERVED:
        return x
    return (0, 0)


# VECTORS

def word(pair):
    return ((pair[0] & 0xFFFF) << 16) | (pair[1] & 0xFFFF)


def parity(value):
    return bin(value).count("1") & 1


def random_part(rng):
    choice = rng.random()
    if choice < 0.4:
        return rng.randint(-32768, 32767)
    if choice < 0.5:
        return rng.choice([-32768, -32767, -1, 0, 1, 32767])
    magnitude = int(2 ** rng.uniform(0, 15))
    return max(-32768, min(32767, magnitude * rng.choice([-1, 1])))


def random_vector(rng):
    return (random_part(rng), random_part(rng))


def random_radius(rng, vector=None):
    choice = rng.random()
    if vector is not None and choice < 0.4:
        magnitude = math.isqrt(vector[0] ** 2 + vector[1] ** 2)
        return max(0, min(65535, magnitude + rng.randint(-3, 1)))
    if choice < 0.6:
        return int(2 ** rng.uniform(0, 16)) & 0xFFFF
    if choice < 0.7:
        return rng.choice([0, 1, 2, 32767, 32768, 46340, 46341, 65535])
    return rng.randint(0, 65535)


def original_point(rng):
    modulation = rng.choice([(1, 2346), (3, 1049), (7, 512)])
    levels = list(range(-modulation[0], modulation[0] + 1, 2))
    if rng.random() < 0.1:
        return rng.choice([(2346, 2346), (-2346, -2346), (3318, 0), (-3318, 0)])
    return (modulation[1] * rng.choice(levels), modulation[1] * rng.choice(levels))


def vector_near_square(rng, square):
    # a vector whose squared magnitude is at most square and close to it
    top = min(32768, math.isqrt(square))
    parts = [rng.randint(0, top)]
    parts.append(min(32768, math.isqrt(square - parts[0] ** 2)))
    rng.shuffle(parts)
    signed = []
    for part in parts:
        if part == 32768 or (part > 0 and rng.random() < 0.5):
            signed.append(-part)
        else:
            signed.append(part)
    return tuple(signed)


def corner_clip_cases(rng):
    cases = []
    for multiple in [1, 2, 7, 100, 1000, 6553]:
        cases.append(((3 * multiple, -4 * multiple), 5 * multiple))
        cases.append(((-4 * multiple, 3 * multiple), 5 * multiple))
    for radius in [1, 2, 3, 10, 181, 1000, 23169, 32767]:
        cases.append(((radius, 0), radius))
        cases.append(((radius, 1), radius))
        cases.append(((-radius, -1), radius))
        cases.append(((1, -radius), radius))
    for vector in [(1, 0), (0, 1), (1, 1), (-1, -1), (1, -1), (0, -1), (-1, 0), (-32768, -32768)]:
        for radius in [0, 1, 2]:
            cases.append((vector, radius))
    for radius in [0, 1, 100, 32767, 32768, 40000, 46340, 46341, 65535]:
        cases.append(((-32768, -32768), radius))
        cases.append(((32767, 32767), radius))
        cases.append(((-32768, 0), radius))
    # every normalization shift, at both ends of its range and between
    for shift in range(0, 32, 2):
        low = 2 ** (30 - shift)
        high = min(2 ** (32 - shift) - 1, 2 ** 31)
        for square in [low, high, rng.randint(low, high)]:
            vector = vector_near_square(rng, square)
            magnitude = math.isqrt(vector[0] ** 2 + vector[1] ** 2)
            cases.append((vector, max(0, magnitude - rng.choice([0, 1, 2]))))
            cases.append((vector, 0))
    # every table index with fractions 0 and 63
    for index in range(16, 64):
        for fraction in [0, 63, rng.randint(1, 62)]:
            for shift in rng.sample(range(0, 16, 2), 3):
                normalized = (index << 26) | (fraction << 20) | rng.randint(0, 2 ** 20 - 1)
                square = min(normalized >> shift, 2 ** 31)
                vector = vector_near_square(rng, square)
                magnitude = math.isqrt(vector[0] ** 2 + vector[1] ** 2)
                cases.append((vector, rng.randint(0, max(0, magnitude - 1))))
    return cases


def corner_constrain_cases(rng):
    cases = []
    for x in [(32767, 32767), (-32768, -32768), (32767, -32768), (0, 0), (1, -1)]:
        for x0 in [(3584, 3584), (-3584, -3584), (2346, -2346), (-3318, 0), (0, 0)]:
            for radius in [0, 1, 500, 4096, 46341, 65535]:
                for tone_class in range(4):
                    cases.append((x, x0, tone_class, radius))
    return cases


def build_passes(rng, random_passes):
    passes = []

    clip_cases = corner_clip_cases(rng)
    rng.shuffle(clip_cases)
    # a pass holds one radius, so corner cases are grouped by radius, two to a step
    by_radius = collections.defaultdict(list)
    for vector, radius in clip_cases:
        by_radius[radius].append(vector)
    for radius, vectors in by_radius.items():
        for start in range(0, len(vectors), 128):
            chunk = vectors[start:start + 128]
            pairs = []
            for step in range(0, len(chunk), 2):
                first = (chunk[step], None, None)
                second = (chunk[step + 1] if step + 1 < len(chunk) else random_vector(rng), None, None)
                pairs.append((first, second))
            passes.append({"kind": 0, "threshold": radius, "radius": rng.randint(0, 65535), "pairs": pairs})

    constrain_cases = corner_constrain_cases(rng)
    by_radius = collections.defaultdict(list)
    for x, x0, tone_class, radius in constrain_cases:
        by_radius[radius].append((x, x0, tone_class))
    for radius, entries in by_radius.items():
        for start in range(0, len(entries), 128):
            chunk = entries[start:start + 128]
            pairs = []
            for step in range(0, len(chunk), 2):
                second = chunk[step + 1] if step + 1 < len(chunk) else chunk[step]
                pairs.append((chunk[step], second))
            passes.append({"kind": 1, "threshold": rng.randint(0, 65535), "radius": radius, "pairs": pairs})

    for _ in range(random_passes):
        kind = rng.randint(0, 1)
        pairs = []
        anchor = random_vector(rng)
        radius = random_radius(rng, anchor)
        for _ in range(64):
            lanes = []
            for _ in range(2):
                x = random_vector(rng)
                if kind == 0:
                    lanes.append((x, None, None))
                    continue
                x0 = original_point(rng)
                tone_class = rng.choices(range(4), weights=[6, 1, 1, 1])[0]
                if rng.random() < 0.5:
                    spread = int(2 ** rng.uniform(0, 13))
                    x = (sat16(x0[0] + rng.randint(-spread, spread)), sat16(x0[1] + rng.randint(-spread, spread)))
                lanes.append((x, x0, tone_class))
            pairs.append(tuple(lanes))
        if kind == 0:
            passes.append({"kind": 0, "threshold": radius, "radius": rng.randint(0, 65535), "pairs": pairs})
        else:
            passes.append({"kind": 1, "threshold": rng.randint(0, 65535), "radius": radius, "pairs": pairs})

    rng.shuffle(passes)
    return passes


# RECORDS
# One record per cycle, 256 bits: control (valid, kind), threshold, radius and for each lane the
# index, X, X0, class and the expected result. A record with control 8 ends the file.

def lane_field(index, x, x0, tone_class, expected):
    return (index << 100) | (word(x) << 68) | (word(x0) << 36) | (tone_class << 32) | word(expected)


def record(valid, kind, threshold, radius, lanes):
    value = ((valid | (kind << 1)) << 252) | (threshold << 236) | (radius << 220)
    value |= lane_field(*lanes[0]) << 112
    value |= lane_field(*lanes[1]) << 4
    return value


def idle_record(rng):
    lanes = [(rng.randint(0, 127), random_vector(rng), random_vector(rng), rng.randint(0, 3), (0, 0)) for _ in range(2)]
    return record(0, rng.randint(0, 1), rng.randint(0, 65535), rng.randint(0, 65535), lanes)


def write_records(passes, rng, coverage):
    records = []
    count = 0
    for sweep in passes:
        for step, pair in enumerate(sweep["pairs"]):
            if rng.random() < 0.03:
                records.append(idle_record(rng))
            indices = (2 * step + parity(step), 2 * step + 1 - parity(step))
            lanes = []
            for lane, (x, x0, tone_class) in enumerate(pair):
                if sweep["kind"] == 0:
                    expected = limit(x, sweep["threshold"], coverage)
                    x0 = random_vector(rng)
                    tone_class = rng.randint(0, 3)
                else:
                    expected = constrain(x, x0, tone_class, sweep["radius"], coverage)
                    coverage[f"class {tone_class}"] += 1
                lanes.append((indices[lane] & 0x7F, x, x0, tone_class, expected))
            records.append(record(1, sweep["kind"], sweep["threshold"], sweep["radius"], lanes))
            count += 2
        for _ in range(PASS_GAP):
            records.append(idle_record(rng))
    records.append(END_MARK << 252)
    return records, count


# COVERAGE

REQUIRED = (
    ["inside", "limited", "magnitude equals radius", "magnitude just above radius", "radius 0",
     "both parts -32768", "gain clamped", "fraction 0", "fraction 63", "error saturated"]
    + [f"shift {e}" for e in range(0, 32, 2)]
    + [f"index {i}" for i in range(16, 64)]
    + [f"class {c}" for c in range(4)]
)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random-passes", type=int, default=300)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    coverage = collections.Counter()
    passes = build_passes(rng, arguments.random_passes)
    records, count = write_records(passes, rng, coverage)

    with open(arguments.output, "w") as handle:
        for value in records:
            handle.write(f"{value:064x}\n")

    missing = [name for name in REQUIRED if coverage[name] == 0]
    print(f"{count} words in {len(records)} records")
    for name in REQUIRED[:10]:
        print(f"  {name}: {coverage[name]}")
    if missing:
        print("not covered: " + ", ".join(missing))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
