import math

POINTS = 128
BURST_SAMPLES = 144
TAPS = 432
BLOCK_SHIFT = 16
ITERATIONS = 3

# TONE CLASSES
DATA = 0
PILOT = 1
SYNC = 2
RESERVED = 3
UNUSED = 4

# CONSTELLATIONS
WIDTH_TONES = (8, 16, 32, 48)
MODULATION_BITS = (1, 2, 3)
MODULATION_STEP = (2346, 1049, 512)
PILOT_LEVEL = 2346
SYNC_LEVEL = 3318
SYNC_PATTERN = 0xB38E5D

# TWIDDLES AND RECIPROCAL ROOTS
COSINE = [math.floor(16384 * math.cos(2 * math.pi * t / POINTS) + 0.5) for t in range(64)]
SINE = [math.floor(16384 * math.sin(2 * math.pi * t / POINTS) + 0.5) for t in range(64)]
RECIPROCAL_ROOT = {i: math.floor(16384 * math.sqrt(64 / i) + 0.5) for i in range(16, 65)}


def sat16(value):
    if value > 32767:
        return 32767
    if value < -32768:
        return -32768
    return value


def bit_reverse7(index):
    result = 0
    for bit in range(7):
        result |= ((index >> bit) & 1) << (6 - bit)
    return result


BIT_REVERSE = [bit_reverse7(i) for i in range(POINTS)]


class Counters:
    def __init__(self):
        self.transform_saturations = 0
        self.filter_saturations = 0
        self.clipped_samples = 0
        self.clip_samples = 0
        self.limited_tones = 0
        self.data_tones = 0


def saturate_counted(value, counters, field):
    result = sat16(value)
    if result != value and counters is not None:
        setattr(counters, field, getattr(counters, field) + 1)
    return result


# TRANSFORMS

def inverse_transform(real, imag, counters=None, probe=None):
    real = list(real)
    imag = list(imag)
    for stage in range(7):
        half = 1 << stage
        shift = 14 if stage < 3 else 15
        rounding = 1 << (shift - 1)
        for butterfly in range(64):
            i = ((butterfly >> stage) << (stage + 1)) | (butterfly & (half - 1))
            j = i + half
            t = (butterfly & (half - 1)) << (6 - stage)
            cosine = COSINE[t]
            sine = SINE[t]
            if probe is not None:
                probe("inverse", stage, real[j], imag[j])
            product_real = real[j] * cosine - imag[j] * sine
            product_imag = real[j] * sine + imag[j] * cosine
            base_real = real[i] << 14
            base_imag = imag[i] << 14
            real[i] = saturate_counted((base_real + product_real + rounding) >> shift, counters, "transform_saturations")
            imag[i] = saturate_counted((base_imag + product_imag + rounding) >> shift, counters, "transform_saturations")
            real[j] = saturate_counted((base_real - product_real + rounding) >> shift, counters, "transform_saturations")
            imag[j] = saturate_counted((base_imag - product_imag + rounding) >> shift, counters, "transform_saturations")
    return real, imag


def forward_transform(real, imag, counters=None, probe=None):
    real = list(real)
    imag = list(imag)
    for stage in range(7):
        half = 64 >> stage
        span = 6 - stage
        q = 1 if stage < 3 else 0
        for butterfly in range(64):
            i = ((butterfly >> span) << (span + 1)) | (butterfly & (half - 1))
            j = i + half
            t = (butterfly & (half - 1)) << stage
            cosine = COSINE[t]
            sine = SINE[t]
            sum_real = real[i] + real[j]
            sum_imag = imag[i] + imag[j]
            difference_real = real[i] - real[j]
            difference_imag = imag[i] - imag[j]
            if probe is not None:
                probe("forward", stage, difference_real, difference_imag)
            product_real = difference_real * cosine + difference_imag * sine
            product_imag = difference_imag * cosine - difference_real * sine
            rounding = 1 << (13 + q)
            real[i] = saturate_counted((sum_real + q) >> q, counters, "transform_saturations")
            imag[i] = saturate_counted((sum_imag + q) >> q, counters, "transform_saturations")
            real[j] = saturate_counted((product_real + rounding) >> (14 + q), counters, "transform_saturations")
            imag[j] = saturate_counted((product_imag + rounding) >> (14 + q), counters, "transform_saturations")
    return real, imag


# LIMITER

def limit(value_real, value_imag, radius):
    magnitude = value_real * value_real + value_imag * value_imag
    if magnitude <= radius * radius:
        return value_real, value_imag
    zeros = 32 - magnitude.bit_length()
    even = zeros & ~1
    normalized = (magnitude << even) & 0xFFFFFFFF
    index = normalized >> 26
    fraction = (normalized >> 20) & 63
    upper = RECIPROCAL_ROOT[index]
    lower = RECIPROCAL_ROOT[index + 1]
    root = upper - (((upper - lower) * fraction) >> 6)
    product = (radius * root) & 0xFFFFFFFF
    shift = 15 - even // 2
    if shift > 0:
        gain = (product + (1 << (shift - 1))) >> shift
    else:
        gain = product
    gain = min(gain, 32767)
    return sat16((value_real * gain + (1 << 14)) >> 15), sat16((value_imag * gain + (1 << 14)) >> 15)


# GRID MAPPING

def gray_level(code, bits):
    binary = code ^ (code >> 1) ^ (code >> 2)
    return 2 * binary - ((1 << bits) - 1)


def data_value(point, modulation):
    bits = MODULATION_BITS[modulation]
    mask = (1 << bits) - 1
    code_i = (point >> bits) & mask
    code_q = point & mask
    step = MODULATION_STEP[modulation]
    return step * gray_level(code_i, bits), step * gray_level(code_q, bits)


def position_class(position, burst_type):
    if burst_type == 3:
        return PILOT
    if burst_type == 2:
        return PILOT if position % 4 == 0 else DATA
    if position % 8 == 0:
        return PILOT
    if burst_type == 1 and position % 2 == 1:
        return SYNC
    return DATA


def pilot_value(position):
    if bin(position).count("1") % 2 == 0:
        return PILOT_LEVEL, PILOT_LEVEL
    return -PILOT_LEVEL, -PILOT_LEVEL


def sync_value(position):
    if (SYNC_PATTERN >> (position >> 1)) & 1:
        return -SYNC_LEVEL, 0
    return SYNC_LEVEL, 0


def map_grid(width, modulation, reserved, burst_type, points):
    """Spectrum indexed by bin mod 128: classes and X0. points is None for a zero grid."""
    tones = WIDTH_TONES[width]
    half = tones // 2
    classes = [UNUSED] * POINTS
    real = [0] * POINTS
    imag = [0] * POINTS
    for position in range(tones):
        frequency = position - half if position < half else position - half + 1
        entry = frequency % POINTS
        tone_class = position_class(position, burst_type)
        classes[entry] = tone_class
        if points is None:
            continue
        if tone_class == PILOT:
            value = pilot_value(position)
        elif tone_class == SYNC:
            value = sync_value(position)
        else:
            value = data_value(points[position], modulation)
        real[entry], imag[entry] = value
    for offset in range(1, reserved + 1):
        classes[(-half - offset) % POINTS] = RESERVED
        classes[(half + offset) % POINTS] = RESERVED
    return classes, real, imag


# PASSES

def clip_pass(real, imag, threshold, counters=None, probe=None):
    out_real = [0] * POINTS
    out_imag = [0] * POINTS
    for n in range(POINTS):
        if probe is not None:
            probe("clip", None, real[n], imag[n])
        out_real[n], out_imag[n] = limit(real[n], imag[n], threshold)
        if counters is not None:
            counters.clip_samples += 1
            if (out_real[n], out_imag[n]) != (real[n], imag[n]):
                counters.clipped_samples += 1
    return out_real, out_imag


def constraint_pass(real, imag, classes, original_real, original_imag, radius, counters=None, probe=None):
    """Spectrum in bit-reversed order. classes and original values are indexed by bin mod 128."""
    out_real = [0] * POINTS
    out_imag = [0] * POINTS
    for entry in range(POINTS):
        frequency = BIT_REVERSE[entry]
        tone_class = classes[frequency]
        x0_real = original_real[frequency]
        x0_imag = original_imag[frequency]
        if tone_class == DATA:
            error_real = sat16(real[entry] - x0_real)
            error_imag = sat16(imag[entry] - x0_imag)
            if probe is not None:
                probe("constrain", None, error_real, error_imag)
            limited_real, limited_imag = limit(error_real, error_imag, radius)
            out_real[entry] = sat16(x0_real + limited_real)
            out_imag[entry] = sat16(x0_imag + limited_imag)
            if counters is not None:
                counters.data_tones += 1
                if (limited_real, limited_imag) != (error_real, error_imag):
                    counters.limited_tones += 1
        elif tone_class in (PILOT, SYNC):
            out_real[entry] = x0_real
            out_imag[entry] = x0_imag
        elif tone_class == RESERVED:
            out_real[entry] = real[entry]
            out_imag[entry] = imag[entry]
    return out_real, out_imag


def carrier_symbol(classes, original_real, original_imag, threshold, radius, counters=None, probe=None):
    """Time block in natural order after synthesis and three clip-and-filter iterations.

    probe, if given, is called as probe(iteration, site, stage, real, imag) with every limiter
    input and every butterfly multiplicand; iteration 0 is the synthesis. It does not change
    the results."""

    def tagged(iteration):
        if probe is None:
            return None
        return lambda site, stage, real, imag: probe(iteration, site, stage, real, imag)

    real = [original_real[BIT_REVERSE[entry]] for entry in range(POINTS)]
    imag = [original_imag[BIT_REVERSE[entry]] for entry in range(POINTS)]
    real, imag = inverse_transform(real, imag, counters, tagged(0))
    for iteration in range(1, ITERATIONS + 1):
        real, imag = clip_pass(real, imag, threshold, counters, tagged(iteration))
        real, imag = forward_transform(real, imag, counters, tagged(iteration))
        real, imag = constraint_pass(real, imag, classes, original_real, original_imag, radius, counters,
                                     tagged(iteration))
        real, imag = inverse_transform(real, imag, counters, tagged(iteration))
    return real, imag


# OUTPUT LEVEL

def scale_block(block, level):
    """A block at attenuation level 0 to 255, as it enters the filter."""
    gain = 256 - level
    return tuple([(value * gain + 128) >> 8 for value in part] for part in block)


# POLYPHASE FILTER

def polyphase_filter(blocks, taps, counters=None):
    """blocks[k] is the time block of k symbols back, or None for a zero block."""
    samples = []
    for n in range(BURST_SAMPLES):
        accumulator_real = 0
        accumulator_imag = 0
        for k in range(3):
            block = blocks[k]
            if block is None:
                continue
            tap = taps[144 * k + n]
            index = (n + BLOCK_SHIFT * k) % POINTS
            accumulator_real += tap * block[0][index]
            accumulator_imag += tap * block[1][index]
        sample_real = saturate_counted((accumulator_real + (1 << 14)) >> 15, counters, "filter_saturations")
        sample_imag = saturate_counted((accumulator_imag + (1 << 14)) >> 15, counters, "filter_saturations")
        samples.append((sample_real, sample_imag))
    return samples


def is_zero_block(block):
    return block is None or (not any(block[0]) and not any(block[1]))
