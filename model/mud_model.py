"""Bit-exact reference model of the Balclutha-MUD filter engine."""

import numpy as np

# INTEGER HELPERS


def rne(x, s):
    if s <= 0:
        return x << (-s)
    q, r = divmod(x, 1 << s)
    half = 1 << (s - 1)
    if r > half or (r == half and (q & 1)):
        q += 1
    return q


def sat(x, w):
    high = (1 << (w - 1)) - 1
    low = -(1 << (w - 1))
    return max(low, min(high, x))


def wrap(x, w):
    x &= (1 << w) - 1
    if x >> (w - 1):
        x -= 1 << w
    return x


def bitlen(x):
    return int(x).bit_length()


def clamp(x, low, high):
    return max(low, min(high, x))


# RECIPROCAL

def _table():
    table = []
    for index in range(128):
        numerator = 1 << 17
        denominator = 257 + 2 * index
        q, r = divmod(numerator, denominator)
        # half to even on the exact quotient
        if 2 * r > denominator or (2 * r == denominator and (q & 1)):
            q += 1
        table.append(q)
    return table


RECIP_TABLE = _table()


def recip(x):
    """1/x ~= ym * 2^(-22-k); returns (ym, k, zero)."""
    assert 0 <= x < (1 << 64)
    zero = x == 0
    if zero:
        x = 1
    k = bitlen(x) - 1
    f24 = x >> (k - 23) if k >= 23 else x << (23 - k)
    y0 = RECIP_TABLE[(f24 >> 16) & 127]
    t1 = f24 * y0
    e1 = ((1 << 33) - t1) >> 16
    assert 0 < e1 < (1 << 18)
    y1q = (y0 * e1) >> 5
    assert 0 < y1q < (1 << 21)
    t2 = f24 * y1q
    e2 = ((1 << 44) - t2) >> 18
    assert 0 < e2 < (1 << 27)
    y2 = y1q * e2
    ym = clamp(rne(y2, 23), 1 << 21, 1 << 22)
    return ym, k, zero


# LANE

LANE_SHIFT_DOT = 4


def complex_product(a, b, conjugate):
    ar, ai = a
    br, bi = b
    if conjugate:
        bi = -bi
    return ar * br - ai * bi, ar * bi + ai * br


def lane_dot(a_terms, b_terms, shift):
    """Accumulator of sum of floor((a * conj(b)) >> shift), 40-bit wrap."""
    re = 0
    im = 0
    for a, b in zip(a_terms, b_terms):
        pr, pi = complex_product(a, b, True)
        re = wrap(re + (pr >> shift), 40)
        im = wrap(im + (pi >> shift), 40)
    return re, im


def lane_update(addend, a, b, shift):
    """sat24(rne((addend << 16) - floor((a * conj(b)) >> shift), 16)), 40-bit wrap; returns value and saturation."""
    pr, pi = complex_product(a, b, True)
    out = []
    saturated = False
    for c, p in ((addend[0], pr), (addend[1], pi)):
        acc = wrap((c << 16) - (p >> shift), 40)
        rounded = rne(acc, 16)
        value = sat(rounded, 24)
        saturated |= value != rounded
        out.append(value)
    return (out[0], out[1]), saturated


# P STORE MAP


def macro_of(j, k):
    return (j + k + (j >> 2) * (k >> 2)) % 4


def _addresses():
    index = {}
    count = [0, 0, 0, 0]
    for j in range(8):
        for k in range(j, 8):
            m = macro_of(j, k)
            index[(j, k)] = count[m]
            count[m] += 1
    assert count == [9, 9, 9, 9]
    return index


ENTRY_INDEX = _addresses()


def address_of(slot, j, k):
    if j > k:
        j, k = k, j
    return macro_of(j, k), slot * 9 + ENTRY_INDEX[(j, k)]


# ENGINE


class PrbState:
    """Stored P mantissas (upper triangle), exponent, pending shift and init flag of one PRB."""

    def __init__(self, noise_mant, noise_exp):
        self.noise_mant = noise_mant
        self.noise_exp = noise_exp
        ym, k, zero = recip(noise_mant)
        self.zero_divisor = zero
        self.saturation = False
        # sigma^-2 = 2^(15 + se) / sm = ym * 2^(se - 7 - k)
        self.inverse_noise_mant = ym
        self.inverse_noise_exp = noise_exp - 7 - k
        self.exponent = self.inverse_noise_exp + 20
        self.shift = 0
        self.init = True
        self.stored = {}

    def read(self, j, k):
        """Pr(j, k) of the current task, with shift, saturation and conjugation."""
        if self.init:
            return (self.inverse_noise_mant, 0) if j == k else (0, 0)
        a, b = (j, k) if j <= k else (k, j)
        re, im = self.stored[(a, b)]
        re = sat(re << self.shift, 24)
        im = sat(im << self.shift, 24)
        if j > k:
            im = sat(-im, 24)
        return re, im

    def task_exponent(self):
        return self.exponent - (0 if self.init else self.shift)

    def write_back(self, entries, exponent, active):
        """Store a task's results (all at scale 'exponent') and set the next shift from the active diagonals."""
        if self.init:
            self.stored = {}
        self.stored.update(entries)
        self.exponent = exponent
        self.init = False
        largest = max((self.stored[(j, j)][0] for j in active), default=0)
        self.shift = clamp(22 - bitlen(largest), 0, 31) if largest > 0 else 0


def align_shift(exponent, r_exp, u_exp):
    """Right shift of a lane or pivot product (scale 2^(r_exp + 2 u_exp + 22)) to P scale 2^(E' - 36)."""
    return clamp(exponent - 58 - r_exp - 2 * u_exp, 0, 63)


def rank_one(state, exponent, u, u_exp, r_mant, r_exp, rows):
    """P <- P - r u u^H over 'rows'; returns the new entries and the product shift."""
    shift = align_shift(exponent, r_exp, u_exp)
    entries = {}
    for j in rows:
        ur, ui = u[j]
        norm = rne(ur * ur + ui * ui, 22)
        product = r_mant * norm
        old = state.read(j, j)[0]
        acc = wrap((old << 16) - (product >> shift), 40)
        rounded = rne(acc, 16)
        value = sat(rounded, 24)
        state.saturation |= value != rounded
        entries[(j, j)] = (value, 0)
    ru = {j: (rne(r_mant * u[j][0], 22), rne(r_mant * u[j][1], 22)) for j in rows}
    for j in rows:
        for k in rows:
            if j < k:
                value, saturated = lane_update(state.read(j, k), ru[j], u[k], shift)
                state.saturation |= saturated
                entries[(j, k)] = value
    return entries


def update_task(state, row):
    """One square-root-free rank-one update with antenna row 'row' of H (list of 8 complex ints)."""
    exponent = state.task_exponent()
    u_acc = [lane_dot([state.read(j, k) for k in range(8)], row, LANE_SHIFT_DOT) for j in range(8)]
    largest = max(max(abs(re), abs(im)) for re, im in u_acc)
    su = max(0, bitlen(largest) - 22)
    u = [(rne(re, su), rne(im, su)) for re, im in u_acc]
    u_exp = exponent - 31 + su
    dm = sum(h[0] * ua[0] - h[1] * ua[1] for h, ua in zip(row, u_acc))
    dm = max(dm, 0)
    # d = dm * 2^(E' - 46), so one is 2^g in the same units
    g = min(46 - exponent, 62)
    x = dm + (1 << g) if g >= 0 else dm
    r_mant, k, zero = recip(x)
    state.zero_divisor |= zero
    r_exp = 24 - k - exponent
    rows = range(8)
    entries = rank_one(state, exponent, u, u_exp, r_mant, r_exp, rows)
    state.write_back(entries, exponent, rows)


def sinr(state, r_mant, r_exp):
    """sigma^-2 / P_kk - 1 as (mantissa, exponent), value = m * 2^(e - 15)."""
    product = state.inverse_noise_mant * r_mant
    scale = state.inverse_noise_exp + r_exp
    z = -scale
    if z > 62:
        return -(1 << 14), 1
    diff = product - (1 << z) if z >= 0 else product
    sh = max(0, bitlen(abs(diff)) - 15)
    mant = sat(rne(diff, sh), 16)
    return mant, clamp(sh + scale + 15, -128, 127)


def detect_stage(state, H, remaining, stage):
    exponent = state.task_exponent()
    diagonal = {j: state.read(j, j)[0] for j in remaining}
    k = min(remaining, key=lambda j: (diagonal[j], j))
    pivot = diagonal[k]
    pivot_row = {j: state.read(k, j) for j in remaining}
    weights = [lane_dot([pivot_row[j] for j in remaining], [H[a][j] for j in remaining], LANE_SHIFT_DOT)
               for a in range(16)]
    r_mant, kk, zero = recip(pivot if pivot > 0 else 0)
    state.zero_divisor |= zero
    # 1 / P_kk = ym * 2^(-22 - kk) / 2^(E' - 20)
    r_exp = -22 - kk - (exponent - 20)
    sinr_mant, sinr_exp = sinr(state, r_mant, r_exp)
    rest = [j for j in remaining if j != k]
    u = {j: state.read(j, k) for j in rest}
    entries = rank_one(state, exponent, u, exponent - 20, r_mant, r_exp, rest)
    state.write_back(entries, exponent, rest)
    largest = max(max(abs(re), abs(im)) for re, im in weights)
    sw = max(0, bitlen(largest) - 15)
    weight_mant = [(sat(rne(re, sw), 16), sat(rne(im, sw), 16)) for re, im in weights]
    # w = acc * 2^(E' - 20 - 15 + 4) = wm * 2^(sw + E' - 31) = wm * 2^(we - 15)
    weight_exp = clamp(sw + exponent - 16, -128, 127)
    return k, sinr_mant, sinr_exp, weight_mant, weight_exp


def detect_prb(noise_mant, noise_exp, H):
    """Runs one PRB; returns its records and final flags."""
    state = PrbState(noise_mant, noise_exp)
    for row in range(16):
        update_task(state, H[row])
    remaining = list(range(8))
    records = []
    for stage in range(8):
        saturation_before = state.saturation
        k, sinr_mant, sinr_exp, weight_mant, weight_exp = detect_stage(state, H, remaining, stage)
        remaining.remove(k)
        records.append(dict(layer=k, stage=stage, sinr_mant=sinr_mant, sinr_exp=sinr_exp, weights=weight_mant,
                            weight_exp=weight_exp, zero_divisor=state.zero_divisor,
                            saturation=saturation_before))
    return records, state.zero_divisor, state.saturation


def record_words(tag, record):
    header = (tag & 0xFFFF) | record["layer"] << 16 | record["stage"] << 20 | int(record["zero_divisor"]) << 23
    header |= (record["sinr_mant"] & 0xFFFF) << 24 | (record["sinr_exp"] & 0xFF) << 40
    header |= (record["weight_exp"] & 0xFF) << 48 | int(record["saturation"]) << 56
    words = [header]
    for q in range(8):
        word = 0
        for half, antenna in enumerate((2 * q, 2 * q + 1)):
            re, im = record["weights"][antenna]
            word |= ((re & 0xFFFF) | (im & 0xFFFF) << 16) << (32 * half)
        words.append(word)
    return words


def process_prb(noise_mant, noise_exp, tag, H):
    """Returns the 72 output words and the PRB's final flags (zero divisor, saturation)."""
    records, zero_divisor, saturation = detect_prb(noise_mant, noise_exp, H)
    words = []
    for record in records:
        words.extend(record_words(tag, record))
    return words, zero_divisor, saturation


# PACKET CODING


def encode_packet(noise_mant, noise_exp, tag, end_of_slot, H):
    """The 33 beats (128-bit ints) of one PRB packet; H[a][j] = (I, Q)."""
    header = (noise_mant & 0xFFFF) | (noise_exp & 0x3F) << 16 | (tag & 0xFFFF) << 32 | int(end_of_slot) << 48
    beats = [header]
    for beat in range(32):
        antenna = beat >> 1
        word = 0
        for q in range(4):
            re, im = H[antenna][4 * (beat & 1) + q]
            word |= ((re & 0xFFFF) | (im & 0xFFFF) << 16) << (32 * q)
        beats.append(word)
    return beats


def signed(value, width):
    return wrap(value, width)


def decode_record(words):
    """Values of one 9-word record as floats: layer, stage, SINR, weights (complex array)."""
    header = words[0]
    sinr_mant = signed(header >> 24, 16)
    sinr_exp = signed(header >> 40, 8)
    weight_exp = signed(header >> 48, 8)
    weights = np.zeros(16, complex)
    for q in range(8):
        for half in range(2):
            chunk = words[1 + q] >> (32 * half)
            weights[2 * q + half] = complex(signed(chunk, 16), signed(chunk >> 16, 16)) * 2.0 ** (weight_exp - 15)
    return dict(tag=header & 0xFFFF, layer=(header >> 16) & 7, stage=(header >> 20) & 7,
                sinr=sinr_mant * 2.0 ** (sinr_exp - 15), weights=weights)
