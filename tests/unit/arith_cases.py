import argparse
import multiprocessing
import random
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import mud_model as model  # noqa: E402

MIN24 = -(1 << 23)
MAX24 = (1 << 23) - 1
TAG_WIDTH = 8
END = 1

# LANE RECORDS
# stimulus: [0] valid, [1] first, [2] last, [3] load, [4] subtract, [10:5] shift, [34:11] a_re, [58:35] a_im,
#   [82:59] b_re, [106:83] b_im, [130:107] addend_re, [154:131] addend_im, [162:155] tag, [167] end of file
# expected: [39:0] acc_re, [79:40] acc_im, [103:80] round_re, [127:104] round_im, [128] saturated, [136:129] tag


def field(value, width, position):
    return (value & ((1 << width) - 1)) << position


def lane_word(term):
    word = field(term["valid"], 1, 0) | field(term["first"], 1, 1) | field(term["last"], 1, 2)
    word |= field(term["load"], 1, 3) | field(term["subtract"], 1, 4) | field(term["shift"], 6, 5)
    word |= field(term["a"][0], 24, 11) | field(term["a"][1], 24, 35)
    word |= field(term["b"][0], 24, 59) | field(term["b"][1], 24, 83)
    word |= field(term["addend"][0], 24, 107) | field(term["addend"][1], 24, 131)
    word |= field(term["tag"], TAG_WIDTH, 155)
    return word


def lane_reference(terms):
    """Accumulates one sequence of terms as the lane defines it, from the model's primitives."""
    first = terms[0]
    if first["load"]:
        acc = [first["addend"][0] << 16, first["addend"][1] << 16]
    else:
        acc = [0, 0]
    for term in terms:
        product = model.complex_product(term["a"], term["b"], True)
        for part in range(2):
            shifted = product[part] >> term["shift"]
            if term["subtract"]:
                acc[part] = model.wrap(acc[part] - shifted, 40)
            else:
                acc[part] = model.wrap(acc[part] + shifted, 40)
    rounded = [model.rne(value, 16) for value in acc]
    result = [model.sat(value, 24) for value in rounded]
    saturated = result != rounded
    return acc, result, saturated


def lane_expected_word(acc, result, saturated, tag):
    word = field(acc[0], 40, 0) | field(acc[1], 40, 40) | field(result[0], 24, 80) | field(result[1], 24, 104)
    return word | field(int(saturated), 1, 128) | field(tag, TAG_WIDTH, 129)


def operand(rng, width=24):
    if rng.random() < 0.15:
        return rng.choice([MIN24, MAX24, MIN24 + 1, 0, 1, -1])
    return rng.randrange(-(1 << (width - 1)), 1 << (width - 1))


def complex_operand(rng, width=24):
    return (operand(rng, width), operand(rng, width))


def random_shift(rng):
    if rng.random() < 0.3:
        return rng.choice([0, 1, 4, 8, 9, 16, 39, 40, 47, 48, 49, 62, 63])
    return rng.randrange(64)


def make_term(rng, a, b, shift, first, last, load=0, subtract=0, addend=(0, 0)):
    return dict(valid=1, first=int(first), last=int(last), load=int(load), subtract=int(subtract),
                shift=shift, a=a, b=b, addend=addend, tag=0)


def directed_lane(rng):
    """Lists of term sequences: corners of the product, shift, rounding and saturation."""
    sequences = []
    # products at the ends of the operand range, every shift
    for value in (MIN24, MAX24, MIN24 + 1, -1):
        for shift in range(64):
            a = (value, value)
            b = (value, MIN24 if value == MIN24 else -value)
            sequences.append([make_term(rng, a, b, shift, 1, 1)])
            sequences.append([make_term(rng, (value, MIN24), (MIN24, value), shift, 1, 1, subtract=1)])
    # rounding ties and saturation from the load value
    for high in (MAX24, MAX24 - 1, MIN24, MIN24 + 1, 0, -1):
        for low in (0x8000, 0x8001, 0x7FFF, 0xFFFF, 0):
            sequences.append([make_term(rng, (low, 0), (1, 0), 0, 1, 1, load=1, addend=(high, high))])
            sequences.append([make_term(rng, (0, low), (1, 0), 0, 1, 1, load=1, addend=(high, high))])
            sequences.append([make_term(rng, (low, low), (1, 0), 0, 1, 1, load=1, subtract=1, addend=(high, high))])
    # wrap of the 40-bit accumulator in both directions
    for sign in (1, -1):
        terms = [make_term(rng, (sign * MAX24, sign * MAX24), (MAX24, MIN24), 0, k == 0, k == 7) for k in range(8)]
        sequences.append(terms)
        terms = [make_term(rng, (MIN24, MIN24), (MIN24, MIN24), 0, k == 0, k == 7, load=1, subtract=sign < 0,
                           addend=(MIN24, MAX24)) for k in range(8)]
        sequences.append(terms)
    return sequences


def random_lane(rng, count):
    sequences = []
    for _ in range(count):
        kind = rng.random()
        if kind < 0.3:
            # a dot product row: 8 terms, shift 4, H-sized B
            a_terms = [complex_operand(rng) for _ in range(8)]
            b_terms = [complex_operand(rng, 16) for _ in range(8)]
            terms = [make_term(rng, a_terms[k], b_terms[k], model.LANE_SHIFT_DOT, k == 0, k == 7) for k in range(8)]
            assert lane_reference(terms)[0] == list(model.lane_dot(a_terms, b_terms, model.LANE_SHIFT_DOT))
        elif kind < 0.6:
            # an off-diagonal update: one term, load and subtract
            addend = complex_operand(rng)
            a = complex_operand(rng)
            b = complex_operand(rng)
            shift = random_shift(rng)
            terms = [make_term(rng, a, b, shift, 1, 1, load=1, subtract=1, addend=addend)]
            _, result, saturated = lane_reference(terms)
            assert (tuple(result), saturated) == model.lane_update(addend, a, b, shift)
        else:
            # anything the ports allow: lengths 1 to 12, per-term shift and subtract, load ignored after the first
            length = rng.randint(1, 12)
            shift = random_shift(rng)
            terms = []
            for k in range(length):
                if rng.random() < 0.2:
                    shift = random_shift(rng)
                terms.append(make_term(rng, complex_operand(rng), complex_operand(rng), shift, k == 0,
                                       k == length - 1, load=rng.random() < 0.5, subtract=rng.random() < 0.3,
                                       addend=complex_operand(rng)))
        sequences.append(terms)
    return sequences


def idle_term(rng):
    """A cycle without valid and with random other fields, which the lane must ignore."""
    term = make_term(rng, complex_operand(rng), complex_operand(rng), rng.randrange(64), rng.random() < 0.5,
                     rng.random() < 0.5, rng.random() < 0.5, rng.random() < 0.5, complex_operand(rng))
    term["valid"] = 0
    term["tag"] = rng.randrange(1 << TAG_WIDTH)
    return term


def write_lane(rng, folder, count):
    sequences = directed_lane(rng) + random_lane(rng, count)
    stimulus = []
    expected = []
    for number, terms in enumerate(sequences):
        tag = number % (1 << TAG_WIDTH)
        for term in terms:
            term["tag"] = rng.randrange(1 << TAG_WIDTH)
        terms[-1]["tag"] = tag
        acc, result, saturated = lane_reference(terms)
        expected.append(lane_expected_word(acc, result, saturated, tag))
        for term in terms:
            stimulus.append(lane_word(term))
            # mostly back to back, sometimes a gap inside or between accumulations
            if rng.random() < 0.08:
                for _ in range(rng.randint(1, 3)):
                    stimulus.append(lane_word(idle_term(rng)))
    stimulus.append(END << 167)
    (folder / "lane_stimulus.hex").write_text("".join(f"{word:042x}\n" for word in stimulus))
    (folder / "lane_expected.hex").write_text("".join(f"{word:035x}\n" for word in expected))
    return len(sequences), len(stimulus) - 1


# RECIPROCAL RECORDS
# stimulus: [0] valid, [64:1] x, [72:65] tag, [75] end of file
# expected: [22:0] mantissa, [28:23] exponent, [29] zero, [37:30] tag
# sweep: the mantissa for x = (2^23 + i) << 40, one line for each i in 0 .. 2^23 - 1


def recip_corner_fractions():
    """Mantissas where the Newton steps reach the ends of their ranges, and the rounding ties."""
    f24 = np.arange(1 << 23, 1 << 24, dtype=np.int64)
    y0 = np.array(model.RECIP_TABLE, dtype=np.int64)[(f24 >> 16) & 127]
    e1 = ((1 << 33) - f24 * y0) >> 16
    y1q = (y0 * e1) >> 5
    e2 = ((1 << 44) - f24 * y1q) >> 18
    y2 = y1q * e2
    picks = [f24[np.argmin(v)] for v in (e1, y1q, e2, y2)] + [f24[np.argmax(v)] for v in (e1, y1q, e2, y2)]
    picks += list(f24[(y2 & ((1 << 23) - 1)) == (1 << 22)])
    return [int(f) for f in picks]


def recip_inputs(rng, count):
    values = [0, 1, 2, 3, (1 << 64) - 1, (1 << 63) - 1, (1 << 63) + 1]
    for k in range(64):
        values += [1 << k, (1 << (k + 1)) - 1]
        if k > 0:
            values.append((1 << k) + 1)
    # table segment edges at every scale
    for index in range(128):
        for edge in ((128 + index) << 16, ((129 + index) << 16) - 1):
            k = rng.randrange(64)
            x = edge << 40 >> (63 - k)
            values.append(x | (rng.getrandbits(max(0, k - 23)) if k > 23 else 0))
    for fraction in recip_corner_fractions():
        k = rng.randrange(23, 64)
        values.append((fraction << (k - 23)) | rng.getrandbits(k - 23))
    for _ in range(count):
        length = rng.randint(1, 64)
        values.append(rng.getrandbits(length) | (1 << (length - 1)))
    return values


def write_recip(rng, folder, count):
    stimulus = []
    expected = []
    for number, x in enumerate(recip_inputs(rng, count)):
        tag = number % (1 << TAG_WIDTH)
        mantissa, exponent, zero = model.recip(x)
        stimulus.append(field(1, 1, 0) | field(x, 64, 1) | field(tag, TAG_WIDTH, 65))
        expected.append(field(mantissa, 23, 0) | field(exponent, 6, 23) | field(int(zero), 1, 29)
                        | field(tag, TAG_WIDTH, 30))
        if rng.random() < 0.1:
            for _ in range(rng.randint(1, 3)):
                stimulus.append(field(rng.getrandbits(64), 64, 1) | field(rng.getrandbits(TAG_WIDTH), TAG_WIDTH, 65))
    stimulus.append(END << 75)
    (folder / "recip_stimulus.hex").write_text("".join(f"{word:019x}\n" for word in stimulus))
    (folder / "recip_expected.hex").write_text("".join(f"{word:010x}\n" for word in expected))
    return len(expected), len(stimulus) - 1


def sweep_block(start):
    lines = []
    for index in range(start, start + (1 << 16)):
        mantissa, exponent, zero = model.recip(((1 << 23) + index) << 40)
        assert exponent == 63 and not zero
        lines.append(f"{mantissa:06x}\n")
    return "".join(lines)


def write_sweep(folder):
    with multiprocessing.Pool(8) as pool:
        blocks = pool.map(sweep_block, range(0, 1 << 23, 1 << 16))
    (folder / "recip_sweep.hex").write_text("".join(blocks))


def main():
    parser = argparse.ArgumentParser(description="Lane and reciprocal cases with the reference model's results.")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=4000)
    parser.add_argument("--sweep", action="store_true", help="also write every reciprocal mantissa")
    arguments = parser.parse_args()
    arguments.folder.mkdir(parents=True, exist_ok=True)
    rng = random.Random(arguments.seed)
    accumulations, cycles = write_lane(rng, arguments.folder, arguments.count)
    print(f"lane: {accumulations} accumulations in {cycles} cycles")
    results, cycles = write_recip(rng, arguments.folder, arguments.count)
    print(f"recip: {results} inputs in {cycles} cycles")
    if arguments.sweep:
        write_sweep(arguments.folder)
        print(f"recip sweep: {1 << 23} mantissas")


if __name__ == "__main__":
    main()
