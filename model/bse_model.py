SINE_TABLE = (
    2, 5, 8, 11, 14, 17, 20, 23, 26, 29, 32, 35, 38, 41, 44, 47,
    50, 53, 56, 58, 61, 64, 67, 69, 72, 74, 77, 79, 82, 84, 86, 89,
    91, 93, 95, 97, 99, 101, 103, 105, 106, 108, 110, 111, 113, 114, 115, 117,
    118, 119, 120, 121, 122, 123, 124, 124, 125, 125, 126, 126, 127, 127, 127, 127,
)

CELLS = 128
WINDOW_MS = 120
BIT_SUMS = 100
EDGES = 20
PATTERNS = 16


def to_signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def clamp(value, low, high):
    return max(low, min(high, value))


def normalize(x, norm):
    terms = 0
    for shift_lsb, neg_bit, enable_bit in ((0, 3, 4), (8, 11, 12)):
        if norm >> enable_bit & 1:
            term = x << (norm >> shift_lsb & 7)
            terms += -term if norm >> neg_bit & 1 else term
    return clamp((terms + 8) // 16, -127, 127)


def sine(p):
    quadrant = p >> 6 & 3
    index = p & 63
    if quadrant == 0:
        return SINE_TABLE[index]
    if quadrant == 1:
        return SINE_TABLE[63 - index]
    if quadrant == 2:
        return -SINE_TABLE[index]
    return -SINE_TABLE[63 - index]


def cosine(p):
    return sine((p + 64) & 0xFF)


def bin_step(bin_index, bin_start, bin_step_value):
    return (bin_start + bin_index * bin_step_value) & 0xFFFF


def rotate(i_value, q_value, phase):
    p = phase >> 8 & 0xFF
    cos_value = cosine(p)
    sin_value = sine(p)
    rotated_i = (i_value * cos_value + q_value * sin_value + 32) // 64
    rotated_q = (q_value * cos_value - i_value * sin_value + 32) // 64
    return rotated_i, rotated_q


def bit_sums(rotated):
    sums = []
    total = sum(rotated[0:20])
    sums.append(total)
    for t in range(1, BIT_SUMS):
        total += rotated[t + 19] - rotated[t - 1]
        sums.append(total)
    return sums


def combine(sums, edge, pattern):
    total = sums[edge]
    for k in range(1, 5):
        if pattern >> (k - 1) & 1:
            total -= sums[edge + 20 * k]
        else:
            total += sums[edge + 20 * k]
    return total


def cell_best(samples, bin_count, bin_start, bin_step_value):
    """samples: 120 normalized (I, Q) pairs of one cell; returns (power, bin, edge, pattern)"""
    best = None
    for bin_index in range(bin_count):
        step = bin_step(bin_index, bin_start, bin_step_value)
        rotated_i = []
        rotated_q = []
        for ms, (i_value, q_value) in enumerate(samples):
            r_i, r_q = rotate(i_value, q_value, ms * step & 0xFFFF)
            rotated_i.append(r_i)
            rotated_q.append(r_q)
        sums_i = bit_sums(rotated_i)
        sums_q = bit_sums(rotated_q)
        for edge in range(EDGES):
            for pattern in range(PATTERNS):
                s_i = combine(sums_i, edge, pattern)
                s_q = combine(sums_q, edge, pattern)
                power = s_i * s_i + s_q * s_q
                if best is None or power > best[0]:
                    best = (power, bin_index, edge, pattern)
    return best


def make_record(power, window, cell, bin_index, edge, pattern):
    return (power << 32 | (window & 0xFF) << 24 | cell << 17
            | bin_index << 12 | edge << 7 | pattern << 3)


def record_fields(record):
    return {
        "power": record >> 32,
        "window": record >> 24 & 0xFF,
        "cell": record >> 17 & 0x7F,
        "bin": record >> 12 & 0x1F,
        "edge": record >> 7 & 0x1F,
        "pattern": record >> 3 & 0xF,
    }


def clamp_bin_count(value):
    return clamp(value & 0x3F, 1, 32)


def search_window(raw, norm, bin_count, bin_start, bin_step_value, window):
    """raw[ms][cell] = (I, Q) as signed 8-bit inputs; returns 128 records in cell order"""
    bin_count = clamp_bin_count(bin_count)
    records = []
    for cell in range(CELLS):
        samples = [(normalize(raw[ms][cell][0], norm), normalize(raw[ms][cell][1], norm))
                   for ms in range(WINDOW_MS)]
        power, bin_index, edge, pattern = cell_best(samples, bin_count,
                                                    bin_start & 0xFFFF,
                                                    bin_step_value & 0xFFFF)
        records.append(make_record(power, window, cell, bin_index, edge, pattern))
    return records


def strongest(records, count=8):
    ordered = sorted(records, key=lambda record: (-(record >> 32), record >> 17 & 0x7F))
    return ordered[:count]


def beat_word(cells):
    """cells: eight (I, Q) pairs; returns the 128-bit sum_data word"""
    word = 0
    for index, (i_value, q_value) in enumerate(cells):
        word |= ((i_value & 0xFF) << 8 | (q_value & 0xFF)) << (16 * index)
    return word


def beat_cells(word):
    return [(to_signed8(word >> (16 * index + 8)), to_signed8(word >> (16 * index)))
            for index in range(8)]
