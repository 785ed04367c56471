GRID = 0
CARRIER_SETTINGS = 1
GLOBAL_SETTINGS = 2
COEFFICIENTS = 3

PAYLOAD_LENGTH = {GRID: 12, CARRIER_SETTINGS: 2, GLOBAL_SETTINGS: 4, COEFFICIENTS: 432}

HEADER_MARK = 1 << 31
SYNC_CODE = 0b101


def header_check(word):
    check = 0
    for nibble in range(1, 8):
        check ^= (word >> (4 * nibble)) & 0xF
    return check


def header(packet_type, carrier=0, count=0, burst_type=0, length=None, sync=SYNC_CODE, check_flip=0):
    if length is None:
        length = PAYLOAD_LENGTH[packet_type]
    word = HEADER_MARK | (sync << 28) | (packet_type << 26) | (carrier << 23)
    word |= (count << 17) | (burst_type << 15) | (length << 4)
    return word | (header_check(word) ^ check_flip)


def decode_header(word):
    """Fields of a valid header, or None."""
    if not word & HEADER_MARK:
        return None
    if (word >> 28) & 7 != SYNC_CODE:
        return None
    if header_check(word) != word & 0xF:
        return None
    packet_type = (word >> 26) & 3
    carrier = (word >> 23) & 7
    count = (word >> 17) & 63
    burst_type = (word >> 15) & 3
    length = (word >> 4) & 0x7FF
    if length != PAYLOAD_LENGTH[packet_type]:
        return None
    if packet_type == CARRIER_SETTINGS and burst_type != 0:
        return None
    if packet_type in (GLOBAL_SETTINGS, COEFFICIENTS) and (carrier or count or burst_type):
        return None
    return {"type": packet_type, "carrier": carrier, "count": count, "burst_type": burst_type, "length": length}


# PACKET BUILDERS

def grid_packet(carrier, count, burst_type, points, ignored_bits=None):
    words = [header(GRID, carrier, count % 64, burst_type)]
    for word_index in range(12):
        word = 0
        for field in range(4):
            word |= (points[4 * word_index + field] & 63) << (8 * field)
        if ignored_bits is not None:
            word |= ignored_bits[word_index] & 0x40C0C0C0
        words.append(word)
    return words


def carrier_settings_packet(carrier, tag, threshold, width, modulation, reserved, enable, level=0):
    settings = width | (modulation << 2) | (reserved << 4) | (int(enable) << 7) | ((level & 0xFF) << 8)
    return [header(CARRIER_SETTINGS, carrier, tag % 64), threshold & 0xFFFF, settings]


def global_settings_packet(radii, offset):
    return [header(GLOBAL_SETTINGS)] + [radius & 0xFFFF for radius in radii] + [offset & 0x3FF]


def coefficient_packet(taps):
    return [header(COEFFICIENTS)] + [tap & 0xFFFF for tap in taps]
