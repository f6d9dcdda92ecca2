# MODE TABLE
# points, levels per axis K, corner block c, reset exponent E, reset fraction f
MODE_TABLE = (
    (4, 2, 0, 5, 1),
    (16, 4, 0, 4, 1),
    (32, 6, 1, 4, 0),
    (64, 8, 0, 3, 1),
    (128, 12, 2, 3, 0),
    (256, 16, 0, 2, 1),
    (512, 24, 4, 2, 0),
    (1024, 32, 0, 1, 1),
    (2048, 48, 8, 1, 0),
    (4096, 64, 0, 0, 1),
)

MODE_COUNT = len(MODE_TABLE)
RESET_STEP = (10, 10, 11, 11, 12, 12, 13, 13, 14, 14)
RESET_SCALE = tuple((E, f) for _, _, _, E, f in MODE_TABLE)

# log2 of the mean |u|^2 of each mode's points, rounded
POWER_SHIFT = (1, 3, 4, 5, 6, 7, 8, 9, 10, 11)


def levels(mode):
    return MODE_TABLE[mode][1]


def corner(mode):
    return MODE_TABLE[mode][2]


def half_spacing(exponent, fraction):
    return (24 if fraction else 16) << exponent


# SATURATION
def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# SHIFT-AND-ADD RESCALE
def shift_term(x, power):
    return x << power if power >= 0 else x >> -power


def rescale(x, scale_from, scale_to):
    """Bring x from the scale (E, f) of one mode to that of another, saturated to 16 bits."""
    exponent_a, fraction_a = scale_from
    exponent_b, fraction_b = scale_to
    k = exponent_b - exponent_a
    if fraction_a == fraction_b:
        value = shift_term(x, k)
    elif fraction_a == 0:
        value = shift_term(x, k) + shift_term(x, k - 1)
    else:
        value = shift_term(x, k - 1) + shift_term(x, k - 3) + shift_term(x, k - 5)
    return saturate(value, 16)


def rescale_complex(value, scale_from, scale_to):
    return (rescale(value[0], scale_from, scale_to), rescale(value[1], scale_from, scale_to))


# SLICER
def slice_axis(x, h, k_levels):
    j = x // (2 * h)
    j = max(-k_levels // 2, min(k_levels // 2 - 1, j))
    return 2 * j + 1


def slice_point(z, mode, scale):
    """Decision for the combiner output z = (i, q), returned as odd level indices (u_i, u_q)."""
    h = half_spacing(*scale)
    k_levels = levels(mode)
    u_i = slice_axis(z[0], h, k_levels)
    u_q = slice_axis(z[1], h, k_levels)
    edge = k_levels - 1 - 2 * corner(mode)
    if corner(mode) and abs(u_i) > edge and abs(u_q) > edge:
        if abs(z[0]) >= abs(z[1]):
            u_q = edge if u_q > 0 else -edge
        else:
            u_i = edge if u_i > 0 else -edge
    return u_i, u_q


def decision(z, mode, scale):
    h = half_spacing(*scale)
    u_i, u_q = slice_point(z, mode, scale)
    return u_i * h, u_q * h


# ERROR QUANTIZER
def quantize_axis(e, scale):
    exponent, fraction = scale
    if fraction:
        value = (e * 683) >> (8 + exponent)
    else:
        value = (e * 4) >> exponent
    return saturate(value, 8)


def quantize(error, scale):
    return quantize_axis(error[0], scale), quantize_axis(error[1], scale)


# FILTER AND UPDATE
def filter_sums(taps, references):
    acc_i = 0
    acc_q = 0
    for (w_i, w_q), (r_i, r_q) in zip(taps, references):
        acc_i += w_i * r_i - w_q * r_q
        acc_q += w_i * r_q + w_q * r_i
    return acc_i, acc_q


def filter_output(taps, references):
    acc_i, acc_q = filter_sums(taps, references)
    return (acc_i + (1 << 14)) >> 15, (acc_q + (1 << 14)) >> 15


def step_correction(mode_from, mode_to):
    """Correction sent with a reference made from a mode_from symbol for a mode_to receiver."""
    return POWER_SHIFT[mode_from] - POWER_SHIFT[mode_to]


def step_shift(step, correction):
    return max(0, min(31, step + correction))


def tap_update(taps, error, references, step):
    bias = 1 << (step - 1) if step else 0
    e_i, e_q = error
    updated = []
    for (w_i, w_q), (r_i, r_q) in zip(taps, references):
        p_i = e_i * r_i + e_q * r_q
        p_q = e_q * r_i - e_i * r_q
        updated.append((saturate(w_i - ((p_i + bias) >> step), 16),
                        saturate(w_q - ((p_q + bias) >> step), 16)))
    return updated


# CRC-32
CRC_POLYNOMIAL = 0xEDB88320
CRC_RESIDUE = 0xDEBB20E3


def crc_byte(register, byte):
    register ^= byte
    for _ in range(8):
        register = (register >> 1) ^ (CRC_POLYNOMIAL if register & 1 else 0)
    return register


def _word_columns(byte_count):
    # One column per input bit: 32 register bits, then 8 * byte_count data bits.
    columns = []
    for bit in range(32 + 8 * byte_count):
        register = 1 << bit if bit < 32 else 0
        data = 1 << (bit - 32) if bit >= 32 else 0
        for index in range(byte_count):
            register = crc_byte(register, (data >> (8 * index)) & 0xFF)
        columns.append(register)
    return tuple(columns)


CRC_COLUMNS = {count: _word_columns(count) for count in (1, 2, 3, 4)}


def crc_word(register, data, byte_count):
    """One step of the parallel CRC register over a word holding byte_count valid bytes."""
    columns = CRC_COLUMNS[byte_count]
    data &= (1 << (8 * byte_count)) - 1
    vector = register | (data << 32)
    result = 0
    bit = 0
    while vector:
        if vector & 1:
            result ^= columns[bit]
        vector >>= 1
        bit += 1
    return result


def crc32_words(words):
    """CRC-32 over (data, byte_count) words, with the initial value and final inversion."""
    register = 0xFFFFFFFF
    for data, byte_count in words:
        register = crc_word(register, data, byte_count)
    return register ^ 0xFFFFFFFF


def bytes_to_words(payload):
    words = []
    for start in range(0, len(payload), 4):
        chunk = payload[start:start + 4]
        words.append((int.from_bytes(chunk, "little"), len(chunk)))
    return words


def crc32_bytes(payload):
    return crc32_words(bytes_to_words(payload))
