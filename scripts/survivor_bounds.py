#!/usr/bin/env python3
import argparse
import cmath
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import txm_dsp as dsp

LIMITER_THRESHOLD = 16384        # a part this large on an odd circle shows the radius-square mutant
MULTIPLICAND_THRESHOLD = 24700   # a multiplicand part this large can raise bit 31 of the imaginary carry row
WORD = 32768
HALF_ROOT2 = math.sqrt(2) / 2
PASSES = dsp.ITERATIONS
STAGES = 7
THRESHOLDS = [65535, 12000, 8000, 5000, 3000, 2000, 1000, 300]
RADII = [0, 65535]


def inverse_scale(stage):
    return 0 if stage < 3 else 1


def forward_scale(stage):
    return 1 if stage < 3 else 0


# TWIDDLES

TWIDDLE = [complex(dsp.COSINE[t], dsp.SINE[t]) / 16384 for t in range(64)]
EXACT = [cmath.exp(2j * math.pi * t / dsp.POINTS) for t in range(64)]
TWIDDLE_GAIN = max(abs(w) for w in TWIDDLE)
TWIDDLE_ERROR = max(abs(w - e) for w, e in zip(TWIDDLE, EXACT))


def inverse_rounding():
    rounding = 0.0
    for stage in range(STAGES):
        rounding = rounding * (1 + TWIDDLE_GAIN) / (1 << inverse_scale(stage)) + HALF_ROOT2
    return rounding


# LINEAR MAPS
# Each entry is held as a dict {source: coefficient}, so the butterflies below follow the
# model's index rules without its rounding and saturation.

def inverse_maps():
    """Coefficients of every stage input entry over the spectrum bins (bin mod 128)."""
    entries = [{dsp.BIT_REVERSE[i]: 1.0} for i in range(dsp.POINTS)]
    maps = [entries]
    for stage in range(STAGES):
        half = 1 << stage
        scale = 1 << inverse_scale(stage)
        new = [None] * dsp.POINTS
        for butterfly in range(64):
            i = ((butterfly >> stage) << (stage + 1)) | (butterfly & (half - 1))
            j = i + half
            w = TWIDDLE[(butterfly & (half - 1)) << (6 - stage)]
            new[i] = combine(entries[i], entries[j], w / scale, 1 / scale)
            new[j] = combine(entries[i], entries[j], -w / scale, 1 / scale)
        entries = new
        maps.append(entries)
    return maps


def combine(first, second, weight, first_weight=1.0):
    result = {key: value * first_weight for key, value in first.items()}
    for key, value in second.items():
        result[key] = result.get(key, 0) + value * weight
    return result


def inverse_pairs(stage):
    half = 1 << stage
    for butterfly in range(64):
        i = ((butterfly >> stage) << (stage + 1)) | (butterfly & (half - 1))
        yield i, i + half


def forward_pairs(stage):
    half = 64 >> stage
    span = 6 - stage
    for butterfly in range(64):
        i = ((butterfly >> span) << (span + 1)) | (butterfly & (half - 1))
        yield i, i + half, (butterfly & (half - 1)) << stage


def forward_spectral_maps():
    """Per stage, the multiplicand and the entries of an exact forward transform over the output bins."""
    # time sample n of bin k has (1/16) W^-nk, so X = (1/8) DFT returns the bin unchanged
    entries = [{k: cmath.exp(2j * math.pi * n * k / dsp.POINTS) / 16 for k in range(dsp.POINTS)}
               for n in range(dsp.POINTS)]
    multiplicands = []
    stage_entries = [entries]
    for stage in range(STAGES):
        scale = 1 << forward_scale(stage)
        new = [None] * dsp.POINTS
        differences = []
        for i, j, t in forward_pairs(stage):
            difference = combine(entries[i], entries[j], -1.0)
            differences.append(difference)
            new[i] = combine(entries[i], entries[j], 1 / scale, 1 / scale)
            new[j] = {key: value * EXACT[t].conjugate() / scale for key, value in difference.items()}
        multiplicands.append(differences)
        entries = new
        stage_entries.append(entries)
    return multiplicands, stage_entries


# SPECTRUM DESCRIPTIONS
# A bin is fixed (pilot, sync, zero), a constellation point (data at the load), or any value in a
# disk of some radius (later passes).

class Spectrum:
    def __init__(self):
        self.fixed = {}
        self.points = {}      # bin: (largest I, largest Q, largest radius, point list)
        self.disks = {}
        self.slack = {}       # bin: radius of a disk added around its fixed value or point

    def energy(self):
        bins = set(self.fixed) | set(self.points) | set(self.disks) | set(self.slack)
        return sum(self.radius(k) ** 2 for k in bins)

    def radius(self, frequency):
        slack = self.slack.get(frequency, 0.0)
        if frequency in self.fixed:
            return abs(self.fixed[frequency]) + slack
        if frequency in self.points:
            return self.points[frequency][2] + slack
        return self.disks.get(frequency, 0.0) + slack

    def part_bound(self, coefficients):
        """Largest |Re| and |Im| of sum c_k X_k over the set."""
        fixed = sum(coefficients.get(k, 0) * value for k, value in self.fixed.items())
        free_real = 0.0
        free_imag = 0.0
        for k, (largest_i, largest_q, _, _) in self.points.items():
            c = coefficients.get(k, 0)
            free_real += largest_i * abs(c.real) + largest_q * abs(c.imag)
            free_imag += largest_i * abs(c.imag) + largest_q * abs(c.real)
        for k, radius in list(self.disks.items()) + list(self.slack.items()):
            free = abs(coefficients.get(k, 0)) * radius
            free_real += free
            free_imag += free
        return abs(fixed.real) + free_real, abs(fixed.imag) + free_imag

    def magnitude_bound(self, coefficients):
        fixed = sum(coefficients.get(k, 0) * value for k, value in self.fixed.items())
        free = sum(abs(coefficients.get(k, 0)) * radius for k, (_, _, radius, _) in self.points.items())
        free += sum(abs(coefficients.get(k, 0)) * radius for k, radius in self.disks.items())
        free += sum(abs(coefficients.get(k, 0)) * radius for k, radius in self.slack.items())
        return abs(fixed) + free

    def worst_grid(self, coefficients, part, sign):
        """Points that push part (0 real, 1 imag) of sum c_k X_k furthest in the direction sign."""
        choice = {}
        for k, (_, _, _, points) in self.points.items():
            c = coefficients.get(k, 0)
            choice[k] = max(points, key=lambda point: sign * ((c * complex(*point[1])).real if part == 0
                                                              else (c * complex(*point[1])).imag))[0]
        return choice


def constellation(modulation):
    points = [(point, dsp.data_value(point, modulation)) for point in range(64)]
    values = sorted(set(value for _, value in points))
    levels_i = sorted(set(i for i, _ in values))
    levels_q = sorted(set(q for _, q in values))

    # the part bounds take the largest |I| and |Q| together, which needs a full symmetric square
    if len(values) != len(levels_i) * len(levels_q) or levels_i != [-v for v in reversed(levels_i)] \
            or levels_q != [-v for v in reversed(levels_q)]:
        raise SystemExit("FAIL constellation %d is not a symmetric square" % modulation)
    largest_i = max(abs(v) for v in levels_i)
    largest_q = max(abs(v) for v in levels_q)
    return largest_i, largest_q, math.hypot(largest_i, largest_q), points


def initial_spectrum(width, modulation, burst_type):
    tones = dsp.WIDTH_TONES[width]
    half = tones // 2
    spectrum = Spectrum()
    data = constellation(modulation)
    positions = {}
    for position in range(tones):
        frequency = (position - half if position < half else position - half + 1) % dsp.POINTS
        positions[frequency] = position
        tone_class = dsp.position_class(position, burst_type)
        if tone_class == dsp.PILOT:
            spectrum.fixed[frequency] = complex(*dsp.pilot_value(position))
        elif tone_class == dsp.SYNC:
            spectrum.fixed[frequency] = complex(*dsp.sync_value(position))
        else:
            spectrum.points[frequency] = data
    return spectrum, positions


def band(width):
    """Bins that a constraint pass can leave non-zero: occupied and the widest reserved edges."""
    half = dsp.WIDTH_TONES[width] // 2
    return [k % dsp.POINTS for k in range(-half - 7, half + 8) if k != 0]


# BOUND CHAIN

class Row:
    def __init__(self, key, label, threshold):
        self.key = key
        self.label = label
        self.threshold = threshold
        self.bound = 0.0
        self.unclipped = 0.0
        self.where = ""


def largest(values):
    return max(values) if values else 0.0


def chain(width, modulation, burst_type, maps, spectral, unclipped=False):
    """Bound per row for one burst type, width and modulation, over every radius and every threshold,
    or, if unclipped, over thresholds that no sample reaches. The second result is the largest sample
    magnitude at a clip pass."""
    bounds = {}
    clip_reach = 0.0
    spectrum, _ = initial_spectrum(width, modulation, burst_type)
    original = {k: spectrum.radius(k) for k in range(dsp.POINTS)}
    original_part = {k: max(spectrum.points[k][0], spectrum.points[k][1]) for k in spectrum.points}
    saturated = False

    for iteration in range(PASSES + 1):
        # inverse transform: linear bound of each stage input plus the rounding carried so far
        rounding = 0.0
        twiddle = 0.0
        stage_bound = []
        for stage in range(STAGES + 1):
            entries = maps[stage]
            part = [max(spectrum.part_bound(entry)) + rounding for entry in entries]
            magnitude = [spectrum.magnitude_bound(entry) + rounding for entry in entries]
            if max(part) >= WORD - 0.5:
                saturated = True
            if stage < STAGES:
                multiplicand = largest([part[j] for _, j in inverse_pairs(stage)])
                bounds[(iteration, "inverse", stage)] = WORD if saturated else multiplicand
                largest_b = largest([magnitude[j] for _, j in inverse_pairs(stage)])
                scale = 1 << inverse_scale(stage)
                rounding = rounding * (1 + TWIDDLE_GAIN) / scale + HALF_ROOT2
                twiddle = twiddle * (1 + TWIDDLE_GAIN) / scale + largest_b * TWIDDLE_ERROR / scale
            stage_bound.append((part, magnitude))
        if iteration == PASSES:
            break
        time_part, time_magnitude = stage_bound[STAGES]
        time_rounding = rounding
        time_error = rounding + twiddle
        output = maps[STAGES]

        # clip input
        clip = WORD if saturated else largest(time_part)
        bounds[(iteration + 1, "clip", None)] = clip
        clip_reach = max(clip_reach, largest(time_magnitude))

        # forward stage 0: the clip scales each sample by a gain in [0, 1] and rounds each part, so a
        # difference of two samples is largest at a corner of the gain square
        vertex_part = []
        vertex_magnitude = []
        vertex_sum = []
        for i, j, _ in forward_pairs(0):
            difference = combine(output[i], output[j], -1.0)
            total = combine(output[i], output[j], 1.0)
            vertex_part.append(max(max(spectrum.part_bound(difference)) + 2 * time_rounding,
                                   time_part[i], time_part[j]) + 1)
            vertex_magnitude.append(max(spectrum.magnitude_bound(difference) + 2 * time_rounding,
                                        time_magnitude[i], time_magnitude[j]) + 2 * HALF_ROOT2)
            vertex_sum.append(max(spectrum.magnitude_bound(total) + 2 * time_rounding,
                                  time_magnitude[i], time_magnitude[j]) + 2 * HALF_ROOT2)

        # bins of the exact transform of the clip output. A bin is at most (1/8) sum |x_c| and at most
        # its input bin plus (1/8) sum |x - x_c|, and the two sums add to (1/8) sum |x|, which
        # Cauchy-Schwarz and Parseval hold to the root of the spectrum's energy.
        energy_root = math.sqrt(spectrum.energy())
        spread = energy_root + 16 * time_error + 16 * math.sqrt(2)
        if unclipped:
            bin_bound = {k: spectrum.radius(k) + 16 * time_error for k in range(dsp.POINTS)}
        else:
            bin_bound = {k: (spectrum.radius(k) + 16 * time_error + spread) / 2 for k in range(dsp.POINTS)}

        # forward stages: triangle per stage and the bound through the output bins, whichever is lower
        entry_triangle = max(max(vertex_sum) / 2 + HALF_ROOT2, max(vertex_magnitude) * TWIDDLE_GAIN / 2 + HALF_ROOT2)
        deviation = 0.0
        for stage in range(STAGES):
            multiplicands, stage_entries = spectral
            through_bins = largest([sum(abs(c) * bin_bound[k] for k, c in d.items()) for d in multiplicands[stage]])
            through_bins += 2 * deviation
            if stage == 0:
                triangle = max(vertex_part)
                magnitude = max(vertex_magnitude)
            else:
                triangle = 2 * entry_triangle
                magnitude = triangle
            multiplicand = min(triangle, through_bins)
            if saturated or multiplicand >= 2 * WORD:
                saturated = True
            bounds[(iteration + 1, "forward", stage)] = 2 * WORD - 1 if saturated else multiplicand
            scale = 1 << forward_scale(stage)
            exact_difference = min(magnitude, through_bins)
            deviation = max(2 * deviation / scale + (HALF_ROOT2 if scale > 1 else 0),
                            (2 * deviation * TWIDDLE_GAIN + exact_difference * TWIDDLE_ERROR) / scale + HALF_ROOT2)
            if stage > 0:
                entry_triangle = 2 * entry_triangle * max(1.0, TWIDDLE_GAIN) / scale + HALF_ROOT2
            entries_through_bins = largest([sum(abs(c) * bin_bound[k] for k, c in entry.items())
                                            for entry in stage_entries[stage + 1]]) + deviation
            if min(entry_triangle, entries_through_bins) >= WORD - 0.5:
                saturated = True
        output_bound = {k: bin_bound[k] + deviation for k in range(dsp.POINTS)}

        # constraint input: the error of a data bin is its clip noise plus the drift of the spectrum
        # that this iteration started from
        error_bound = 0.0
        for k in original_part:
            current = spectrum.radius(k) + 16 * time_error
            drift = 16 * time_error if iteration == 0 else current + original[k]
            noise = (spread + current) / 2 + drift + deviation
            if unclipped:
                noise = 16 * time_error + spectrum.slack.get(k, 0.0) + deviation
            error_bound = max(error_bound, min(noise, output_bound[k] + original_part[k]))
        bounds[(iteration + 1, "constrain", None)] = WORD if saturated else min(error_bound, WORD)

        # next inverse input: each part of a data bin lies between X0 and X, reserved bins are free
        new = Spectrum()
        if unclipped:
            new = initial_spectrum(width, modulation, burst_type)[0]
        else:
            new.fixed = dict(initial_spectrum(width, modulation, burst_type)[0].fixed)
        for k in band(width):
            if k in new.fixed:
                continue
            if unclipped and k in original_part:
                new.slack[k] = min(error_bound, WORD)
            elif k in original_part:
                new.disks[k] = math.hypot(original_part[k], output_bound[k])
            else:
                new.disks[k] = output_bound[k]
        spectrum = new
    return bounds, clip_reach


# MODEL RUNS

def worst_grids(width, modulation, burst_type, maps):
    """Grids that reach the linear bound of each synthesis stage and of the first forward difference."""
    spectrum, positions = initial_spectrum(width, modulation, burst_type)
    targets = []
    for stage in range(STAGES + 1):
        pairs = list(inverse_pairs(stage)) if stage < STAGES else [(n, n) for n in range(dsp.POINTS)]
        best = max(((max(spectrum.part_bound(maps[stage][j])), j) for _, j in pairs))
        targets.append(maps[stage][best[1]])
    best = max(((max(spectrum.part_bound(combine(maps[STAGES][i], maps[STAGES][j], -1.0))), i, j)
                for i, j, _ in forward_pairs(0)))
    targets.append(combine(maps[STAGES][best[1]], maps[STAGES][best[2]], -1.0))
    grids = []
    for coefficients in targets:
        fixed = sum(coefficients.get(k, 0) * value for k, value in spectrum.fixed.items())
        real_bound, imag_bound = spectrum.part_bound(coefficients)
        part = 0 if real_bound >= imag_bound else 1
        sign = 1 if (fixed.real if part == 0 else fixed.imag) >= 0 else -1
        choice = spectrum.worst_grid(coefficients, part, sign)
        points = [0] * 48
        for k, point in choice.items():
            points[positions[k]] = point
        grids.append(points)
    return grids


def run_model(width, modulation, burst_type, points, threshold, radius, scale, values, unclipped_values):
    classes, real, imag = dsp.map_grid(width, modulation, 7, burst_type, points)
    real = [scale * v for v in real]
    imag = [scale * v for v in imag]

    def probe(iteration, site, stage, value_real, value_imag):
        key = (iteration, site, stage)
        value = max(abs(value_real), abs(value_imag))
        for table in (values, unclipped_values) if unclipped_values is not None else (values,):
            if value > table.get(key, (0, None))[0]:
                table[key] = (value, (width, modulation, burst_type, threshold, radius))

    dsp.carrier_symbol(classes, real, imag, threshold, radius, None, probe)


def check_linear_maps(maps):
    """The linear copy must follow the model within the rounding it allows for."""
    rng = random.Random(5)
    for _ in range(4):
        spectrum = [complex(rng.randint(-4000, 4000), rng.randint(-4000, 4000)) for _ in range(dsp.POINTS)]
        real = [int(spectrum[dsp.BIT_REVERSE[i]].real) for i in range(dsp.POINTS)]
        imag = [int(spectrum[dsp.BIT_REVERSE[i]].imag) for i in range(dsp.POINTS)]
        out_real, out_imag = dsp.inverse_transform(real, imag)
        for n in range(dsp.POINTS):
            linear = sum(c * spectrum[k] for k, c in maps[STAGES][n].items())
            if abs(complex(out_real[n], out_imag[n]) - linear) > inverse_rounding():
                raise SystemExit("FAIL linear copy of the inverse transform differs from the model at %d" % n)


# TABLE

def label(key):
    iteration, site, stage = key
    if site == "inverse" and iteration == 0:
        return "synthesis, inverse stage %d multiplicand" % stage
    if site == "inverse":
        return "iteration %d, inverse stage %d multiplicand" % (iteration, stage)
    if site == "forward":
        return "iteration %d, forward stage %d multiplicand" % (iteration, stage)
    if site == "clip":
        return "iteration %d, clip input" % iteration
    return "iteration %d, constraint input (error)" % iteration


def row_keys():
    keys = [(0, "inverse", stage) for stage in range(STAGES)]
    for iteration in range(1, PASSES + 1):
        keys.append((iteration, "clip", None))
        keys += [(iteration, "forward", stage) for stage in range(STAGES)]
        keys.append((iteration, "constrain", None))
        keys += [(iteration, "inverse", stage) for stage in range(STAGES)]
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scale", type=int, default=1,
                        help="multiply every grid value by this before the model runs (beyond the specification if not 1)")
    parser.add_argument("--quick", action="store_true", help="widest carrier only")
    arguments = parser.parse_args()

    maps = inverse_maps()
    check_linear_maps(maps)
    spectral = forward_spectral_maps()

    rows = {key: Row(key, label(key), MULTIPLICAND_THRESHOLD if key[1] in ("inverse", "forward")
                     else LIMITER_THRESHOLD) for key in row_keys()}
    configurations = [(width, modulation, burst_type) for width in ([3] if arguments.quick else range(4))
                      for modulation in range(3) for burst_type in range(4)]
    reach = 0.0
    for width, modulation, burst_type in configurations:
        bounds, _ = chain(width, modulation, burst_type, maps, spectral)
        for key, bound in bounds.items():
            if bound > rows[key].bound:
                rows[key].bound = bound
                rows[key].where = "width %d, mod %d, burst %d" % (dsp.WIDTH_TONES[width], modulation, burst_type)
        bounds, clip_reach = chain(width, modulation, burst_type, maps, spectral, unclipped=True)
        reach = max(reach, clip_reach)
        for key, bound in bounds.items():
            rows[key].unclipped = max(rows[key].unclipped, bound)
    unclipped_floor = math.ceil(reach)

    values = {}
    unclipped_values = {}
    for width, modulation, burst_type in configurations:
        for points in worst_grids(width, modulation, burst_type, maps):
            for threshold in THRESHOLDS:
                for radius in RADII:
                    run_model(width, modulation, burst_type, points, threshold, radius, arguments.scale, values,
                              unclipped_values if threshold >= unclipped_floor else None)

    print("Every threshold and radius, and thresholds of %d or more (no sample clipped):" % unclipped_floor)
    print("%-46s %9s %9s %9s %9s %9s %9s %9s  %s" % ("stage", "bound", "model", "threshold", "margin",
                                                   "bound", "model", "margin", "worst bound at"))
    above = []
    reached = []
    for key in row_keys():
        row = rows[key]
        model_value = values.get(key, (0, None))[0]
        unclipped_model = unclipped_values.get(key, (0, None))[0]
        bound = math.ceil(row.bound)
        unclipped = math.ceil(row.unclipped)
        where = row.where if bound < WORD else "word width"
        print("%-46s %9d %9d %9d %9d %9d %9d %9d  %s" % (row.label, bound, model_value, row.threshold,
                                                       row.threshold - bound, unclipped, unclipped_model,
                                                       row.threshold - unclipped, where))
        if model_value > bound:
            above.append((row.label, model_value, bound, values[key][1]))
        if unclipped_model > unclipped:
            above.append((row.label, unclipped_model, unclipped, unclipped_values[key][1]))
        if bound >= row.threshold:
            reached.append(row.label)

    for name, model_value, bound, where in above:
        print("FAIL model above bound: %s, %d > %d (width %d, mod %d, burst %d, T %d, r %d)"
              % ((name, model_value, bound, dsp.WIDTH_TONES[where[0]]) + where[1:]))
    if reached:
        print("FAIL bound reaches the threshold from: %s (%d rows)" % (reached[0], len(reached)))
    if above or reached:
        return 1
    print("PASS every bound under its threshold and every model value under its bound")
    return 0


if __name__ == "__main__":
    sys.exit(main())
