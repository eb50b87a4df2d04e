#!/usr/bin/env python3
"""Reference arithmetic of the Ittiri-CFR datapath units and their unit test vectors.

Every function follows the specification's formulas (sections "Butterflies", "Twiddle multiply,
shift and saturation", "Twiddle generation", "Magnitude limit", "QAM mapping" and the constraint
formula under "Symbol processing") on Python integers. Running the script rewrites the vector
files under tests/cases/unit_*/ with a fixed seed, so the output is the same on every run.
"""

import argparse
import math
import pathlib
import random

from gen_rsqrt_table import table as rsqrt_table

COMMAND = "python3 model/unit_vectors.py"
WIDTHS = (16, 14)
RS = rsqrt_table()


# Helpers

def round14(value):
    return (value + 8192) >> 14


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return min(max(value, low), high), not low <= value <= high


def wrap(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def round_half_up(value):
    return math.floor(value + 0.5)


# Sizes

def sizes():
    """Allowed RB counts n = 2^a 3^b 5^c up to 128 with their (a, b, c)."""
    result = []
    for n in range(1, 129):
        rest, a, b, c = n, 0, 0, 0
        while rest % 2 == 0:
            rest, a = rest // 2, a + 1
        while rest % 3 == 0:
            rest, b = rest // 3, b + 1
        while rest % 5 == 0:
            rest, c = rest // 5, c + 1
        if rest == 1:
            result.append((n, a, b, c))
    return result


def size_constants(n, a, b, c):
    """Total shift s, level T(n) and gain G(n) of a user of n RBs."""
    m = 12 * n
    shift = c + (b + 1) + (a + 2) // 2
    level = round_half_up(65536 * 2 ** shift / math.sqrt(m))
    gain = round_half_up(2 ** (14 + 2 * shift) / m)
    return shift, level, gain


MODULATION_NORM = (2896, 1295, 632, 314)


def unit_step(power, level, modulation, width=16):
    shift = 39 - width
    return (power * level * MODULATION_NORM[modulation] + (1 << (shift - 1))) >> shift


def allowance_of(evm, unit):
    return min((evm * unit + 32) >> 6, 65535)


# Butterflies

C3 = 14189
C1, C2, S1, S2 = 5063, -13255, 15582, 9630


def butterfly(radix, x):
    """Outputs of one butterfly; x is a list of five (re, im) and radix the port code."""
    y = [(0, 0)] * 5

    def add(p, q):
        return (p[0] + q[0], p[1] + q[1])

    def sub(p, q):
        return (p[0] - q[0], p[1] - q[1])

    if radix == 0:
        y[0], y[1] = add(x[0], x[1]), sub(x[0], x[1])
        y[2], y[3] = add(x[2], x[3]), sub(x[2], x[3])
    elif radix == 1:
        t1, t2 = add(x[1], x[2]), sub(x[1], x[2])
        m = [(x[0][r] << 14) - (t1[r] << 13) for r in range(2)]
        y[0] = add(x[0], t1)
        y[1] = (round14(m[0] + C3 * t2[1]), round14(m[1] - C3 * t2[0]))
        y[2] = (round14(m[0] - C3 * t2[1]), round14(m[1] + C3 * t2[0]))
    elif radix == 2:
        s02, d02 = add(x[0], x[2]), sub(x[0], x[2])
        s13, d13 = add(x[1], x[3]), sub(x[1], x[3])
        y[0] = add(s02, s13)
        y[1] = (d02[0] + d13[1], d02[1] - d13[0])
        y[2] = sub(s02, s13)
        y[3] = (d02[0] - d13[1], d02[1] + d13[0])
    elif radix == 3:
        t1, t2 = add(x[1], x[4]), add(x[2], x[3])
        t3, t4 = sub(x[1], x[4]), sub(x[2], x[3])
        y[0] = add(add(x[0], t1), t2)
        a1 = [(x[0][r] << 14) + C1 * t1[r] + C2 * t2[r] for r in range(2)]
        a2 = [(x[0][r] << 14) + C2 * t1[r] + C1 * t2[r] for r in range(2)]
        b1 = [S1 * t3[r] + S2 * t4[r] for r in range(2)]
        b2 = [S2 * t3[r] - S1 * t4[r] for r in range(2)]
        y[1] = (round14(a1[0] + b1[1]), round14(a1[1] - b1[0]))
        y[4] = (round14(a1[0] - b1[1]), round14(a1[1] + b1[0]))
        y[2] = (round14(a2[0] + b2[1]), round14(a2[1] - b2[0]))
        y[3] = (round14(a2[0] - b2[1]), round14(a2[1] + b2[0]))
    elif radix == 4:
        y = list(x)
    return y


# Twiddle multiply

def twiddle_multiply(y, w, shift, width):
    product_re = y[0] * w[0] - y[1] * w[1]
    product_im = y[0] * w[1] + y[1] * w[0]
    half = 1 << (13 + shift)
    out_re, high_re = saturate((product_re + half) >> (14 + shift), width)
    out_im, high_im = saturate((product_im + half) >> (14 + shift), width)
    return (out_re, out_im), high_re or high_im


# Twiddle generation

def twiddle_table():
    """Quarter-wave entries T[m] = (round(cos), round(-sin)) in Q14, m = 0 to 511."""
    entries = []
    for m in range(512):
        angle = 2 * math.pi * m / 2048
        entries.append((round_half_up(math.cos(angle) * 16384), round_half_up(-math.sin(angle) * 16384)))
    return entries


def table_entry(m, entries):
    re, im = entries[m % 512]
    for _ in range(m >> 9):
        re, im = im, -re
    return re, im


def complex_multiply(a, b):
    return (round14(a[0] * b[0] - a[1] * b[1]), round14(a[0] * b[1] + a[1] * b[0]))


UNIT = (16384, 0)


def twiddle_request(mode, phase, entries):
    """Lane twiddles of one request, the table address it reads, or None for mode 0 and 3."""
    if mode == 1:
        m = (phase + 4096) >> 13
        epsilon = phase - (m << 13)
        m %= 2048
        delta = (epsilon * 51472 + 4096) >> 13
        t = table_entry(m, entries)
        w1 = (t[0] + ((t[1] * delta + (1 << 23)) >> 24), t[1] - ((t[0] * delta + (1 << 23)) >> 24))
        w2 = complex_multiply(w1, w1)
        w3 = complex_multiply(w2, w1)
        w4 = complex_multiply(w2, w2)
        lanes = [UNIT, w1, w2, w3, w4]
        address = (m % 512) >> 1
    elif mode == 2:
        v = phase & 0x3FF
        lanes = [UNIT, table_entry(v, entries), UNIT, table_entry(v + 1, entries), UNIT]
        address = (v % 512) >> 1
    else:
        lanes = [UNIT] * 5
        address = None
    for lane in lanes:
        assert all(-32768 <= value < 32768 for value in lane)
    return lanes, address


# Magnitude limit

def magnitude_limit(x, limit):
    power = x[0] * x[0] + x[1] * x[1]
    if power <= limit * limit:
        return x
    if power >= 64:
        e = 2 * ((power.bit_length() - 7) // 2)
    elif power < 4:
        e = -6
    elif power < 16:
        e = -4
    else:
        e = -2
    normalized = power >> e if e >= 0 else power << -e
    assert 64 <= normalized < 256
    gain = min((limit * RS[normalized - 64]) >> (e // 2 + 4), 65535)
    return ((x[0] * gain + (1 << 15)) >> 16, (x[1] * gain + (1 << 15)) >> 16)


def table_index(x):
    """Table index that ML uses for x, or None when P < 1."""
    power = x[0] * x[0] + x[1] * x[1]
    if power == 0:
        return None
    e = 2 * ((power.bit_length() - 7) // 2) if power >= 64 else (-6 if power < 4 else -4 if power < 16 else -2)
    normalized = power >> e if e >= 0 else power << -e
    return normalized - 64


# QAM mapping

def gray_decode(code, bits):
    value = 0
    for position in reversed(range(bits)):
        upper = (value >> (position + 1)) & 1
        value |= (((code >> position) & 1) ^ upper) << position
    return value


def qam_map(index, modulation, unit):
    """Ideal point, outer flags and levels of one constellation index."""
    bits = modulation + 1
    mask = (1 << bits) - 1
    levels = []
    for code in ((index >> bits) & mask, index & mask):
        levels.append(2 * gray_decode(code, bits) - mask)
    point = tuple(wrap(level * unit, 18) for level in levels)
    outer = tuple(int(abs(level) == mask) for level in levels)
    return point, outer, tuple(levels)


# Constraint

def constraint(z, index, modulation, unit, allowance, gain, width):
    """Error c to the clipper, its limited value, the corrected sample and saturation."""
    point, outer, levels = qam_map(index, modulation, unit)
    error, base = [], []
    for rail in range(2):
        x = (z[rail] * gain + 8192) >> 14
        deviation = x - point[rail]
        free = outer[rail] and deviation != 0 and (deviation < 0) == (levels[rail] < 0)
        error.append(0 if free else deviation)
        base.append(point[rail] + (deviation if free else 0))
    limited = magnitude_limit(tuple(error), allowance)
    out, saturated = [], False
    for rail in range(2):
        value, high = saturate(base[rail] + limited[rail], width)
        out.append(value)
        saturated = saturated or high
    return tuple(error), limited, tuple(out), saturated


# Agreement with the top-level model

def check_against_model(butterflies, limits, requests, mappings):
    """Recompute the vectors with model/cfr_model.py and stop at the first difference."""
    import numpy as np
    import cfr_model

    def differ(what, row):
        raise SystemExit(f"{what} vector disagrees with cfr_model: {row}")

    radix_of = {1: 3, 2: 4, 3: 5}
    for rows in butterflies:
        for row in rows:
            code, x, y = row[0], row[1:11], row[11:21]
            pairs = [(x[2 * lane], x[2 * lane + 1]) for lane in range(5)]
            if code == 0:
                expected = (cfr_model.butterfly(2, np.array(pairs[0:2])).tolist()
                            + cfr_model.butterfly(2, np.array(pairs[2:4])).tolist())
            elif code in radix_of:
                radix = radix_of[code]
                expected = cfr_model.butterfly(radix, np.array(pairs[:radix])).tolist()
            else:
                continue
            if flat(expected) != y[:2 * len(expected)]:
                differ("butterfly", row)
    for row in limits:
        if cfr_model.magnitude_limit(np.array(row[0:2]), row[2]).tolist() != row[3:5]:
            differ("magnitude limit", row)
    for row in requests:
        valid, mode, phase = row[0:3]
        if valid and mode == 1:
            expected = flat(cfr_model.twiddle(np.array(phase), 1, 1 << 24, 5).tolist())
            if expected != row[5:15]:
                differ("twiddle", row)
        elif valid and mode == 2:
            v = phase & 0x3FF
            pair = cfr_model.twiddle(np.array([v, v + 1]), 1, 2048, 2).tolist()
            if pair[0][1] + pair[1][1] != row[7:9] + row[11:13]:
                differ("twiddle pair", row)
    for row in mappings:
        index, modulation, unit = row[0:3]
        levels = [int(value) for value in cfr_model.qam_levels(index, modulation)]
        if levels != row[7:9] or cfr_model.qam_point(index, modulation, unit).tolist() != row[3:5]:
            differ("QAM", row)


# Vector files

def write_vectors(directory, name, columns, rows):
    directory.mkdir(parents=True, exist_ok=True)
    path = directory / name
    lines = [f"# Generated by: {COMMAND}", "# " + " ".join(columns)]
    lines += [" ".join(str(value) for value in row) for row in rows]
    path.write_text("\n".join(lines) + "\n")


def flat(pairs):
    return [value for pair in pairs for value in pair]


def lane_columns(name, count):
    return [f"{name}{lane}_{rail}" for lane in range(count) for rail in ("re", "im")]


def random_sample(rng, width):
    low, high = -(1 << (width - 1)), (1 << (width - 1)) - 1
    choice = rng.random()
    if choice < 0.1:
        return rng.choice((low, high, 0, -1, 1))
    if choice < 0.3:
        return rng.randint(-64, 64)
    return rng.randint(low, high)


def butterfly_rows(rng, width):
    low, high = -(1 << (width - 1)), (1 << (width - 1)) - 1
    inputs = []
    for radix in range(8):
        for value in (low, high, 0):
            inputs.append((radix, [(value, value)] * 5))
        inputs.append((radix, [(high, low), (low, high), (high, low), (low, high), (high, low)]))
        inputs.append((radix, [(low, low), (high, high), (high, high), (high, high), (high, high)]))
        inputs.append((radix, [(high, high), (low, low), (low, low), (low, low), (low, low)]))
    # Rounding ties: radix 3 with equal imaginary parts in x1 and x2 and an odd x1 + x2
    for _ in range(40):
        x = [(random_sample(rng, width), random_sample(rng, width)) for _ in range(5)]
        neighbour = x[1][0] - 1 if x[1][0] > low else x[1][0] + 1
        x[2] = (neighbour, x[1][1])
        inputs.append((1, x))
    # Rounding ties: radix 5 with x1 = x4 and x2 = x3, where C1 t1 + C2 t2 = 8192 mod 2^14
    inverse = pow(C1, -1, 1 << 14)
    for _ in range(40):
        x2 = rng.randint(-2000, 2000)
        t1 = (inverse * (8192 - C2 * 2 * x2)) % (1 << 14)
        t1 = t1 - (1 << 14) if t1 >= 1 << 13 else t1
        x1 = t1 // 2
        x0 = random_sample(rng, width)
        im = [random_sample(rng, width) for _ in range(5)]
        inputs.append((3, [(x0, im[0]), (x1, im[1]), (x2, im[2]), (x2, im[3]), (x1, im[4])]))
    while len(inputs) < 2000:
        radix = rng.choice((0, 1, 2, 3, 3, 4, rng.randint(5, 7)))
        inputs.append((radix, [(random_sample(rng, width), random_sample(rng, width)) for _ in range(5)]))
    rows = []
    for radix, x in inputs:
        y = butterfly(radix, x)
        bound = 1 << (width + 2)
        assert all(-bound <= value < bound for value in flat(y))
        rows.append([radix] + flat(x) + flat(y))
    return rows


def twiddle_multiply_rows(rng, width):
    low, high = -(1 << (width + 2)), (1 << (width + 2)) - 1
    entries = twiddle_table()

    def some_input():
        choice = rng.random()
        if choice < 0.1:
            return rng.choice((low, high, 0, -1, 1))
        if choice < 0.4:
            return rng.randint(-(1 << (width - 1)), (1 << (width - 1)) - 1)
        return rng.randint(low, high)

    def some_twiddle():
        choice = rng.random()
        if choice < 0.5:
            return table_entry(rng.randint(0, 2047), entries)
        if choice < 0.6:
            return rng.choice(((16384, 0), (0, -16384), (-16384, 0), (0, 16384), (32767, 32767),
                               (-32768, -32768), (-32768, 32767)))
        return (rng.randint(-32768, 32767), rng.randint(-32768, 32767))

    cases = []
    for shift in range(4):
        for value in (low, high):
            cases.append((shift, [(value, value)] * 5, [UNIT] + [(-32768, -32768)] * 4))
            cases.append((shift, [(value, -value - 1)] * 5, [UNIT] + [(32767, -32768)] * 4))
        # Ties: a twiddle of 2^13 on one rail puts the product's fraction at one half
        for _ in range(10):
            y = []
            for _ in range(5):
                y.append(((rng.randint(-4000, 4000) << (shift + 1)) | (1 << shift), rng.randint(-4000, 4000)))
            cases.append((shift, y, [UNIT] + [(8192, 0)] * 4))
            cases.append((shift, y, [UNIT] + [(-8192, 0)] * 4))
    while len(cases) < 2000:
        shift = rng.randint(0, 3)
        cases.append((shift, [(some_input(), some_input()) for _ in range(5)],
                      [UNIT] + [some_twiddle() for _ in range(4)]))
    rows = []
    for shift, y, w in cases:
        out, saturated = [], 0
        for lane in range(5):
            value, high_flag = twiddle_multiply(y[lane], w[lane], shift, width)
            out.append(value)
            saturated |= int(high_flag) << lane
        rows.append([shift] + flat(y) + flat(w) + flat(out) + [saturated])
    return rows


def twiddle_generator_rows(rng):
    entries = twiddle_table()
    requests = []
    # Phases of real transforms, p Q_t R(M)
    for n, a, b, c in sizes():
        m_size = 12 * n
        reciprocal = round_half_up(2 ** 24 / m_size)
        for _ in range(12):
            requests.append((1, 1, (rng.randint(0, m_size - 1) * reciprocal) % (1 << 24)))
    for phase in (0, 4095, 4096, 4097, 8191, 8192, (1 << 24) - 4097, (1 << 24) - 4096, (1 << 24) - 1,
                  1 << 23, (1 << 22) + 4096, (3 << 22) - 4096, 0x0001000, 0x0FFF000, 0x0FFFFFF):
        requests.append((1, 1, phase))
    for v in (0, 2, 510, 512, 1020, 1022):
        requests.append((1, 2, v))
    # Ties in the fine rotation: an entry rail of 2^14 times a delta that is an odd multiple of 512
    full_scale = [m for m in range(2048) if 16384 in map(abs, table_entry(m, entries))]
    odd_512 = [e for e in range(-4096, 4096) if ((e * 51472 + 4096) >> 13) % 1024 == 512]
    for _ in range(60):
        requests.append((1, 1, (rng.choice(full_scale) * 8192 + rng.choice(odd_512)) % (1 << 24)))
    while len(requests) < 2500:
        choice = rng.random()
        if choice < 0.15:
            requests.append((0, rng.randint(0, 3), rng.randint(0, (1 << 24) - 1)))
        elif choice < 0.55:
            requests.append((1, 1, rng.randint(0, (1 << 24) - 1)))
        elif choice < 0.85:
            requests.append((1, 2, rng.randrange(0, 1024, 2) | (rng.randint(0, 0x3FFF) << 10)))
        else:
            requests.append((1, rng.choice((0, 3)), rng.randint(0, (1 << 24) - 1)))
    rows = []
    for valid, mode, phase in requests:
        lanes, address = twiddle_request(mode, phase, entries)
        reads = int(valid and address is not None)
        rows.append([valid, mode, phase, reads, address if reads else 0] + flat(lanes))
    words = []
    for word in range(256):
        words.append([word] + list(entries[2 * word]) + list(entries[2 * word + 1]))
    return rows, words


def magnitude_limit_rows(rng):
    rows = []
    low, high = -(1 << 19), (1 << 19) - 1

    def add(x, limit):
        rows.append([x[0], x[1], limit] + list(magnitude_limit(x, limit)))

    for x in ((low, low), (high, high), (low, high), (high, low), (low, 0), (0, high), (0, 0), (1, 0), (0, -1)):
        for limit in (0, 1, 65535, 32768, 12345):
            add(x, limit)
    # Boundary P = A^2 and P = A^2 + 1
    for _ in range(60):
        k = rng.randint(1, 13107)
        add((3 * k, -4 * k), 5 * k)
        add((3 * k, -4 * k), 5 * k - 1)
        limit = rng.randint(1, 65535)
        add((limit, 0), limit)
        add((-limit, 1), limit)
    # Small powers, below 64
    for re in range(-8, 9):
        for im in range(-8, 9):
            add((re, im), rng.choice((0, 1, 2, 3, 5)))
    # Ties in the output rounding: x.re = 2^15 with an odd gain
    for _ in range(60):
        x = (32768, rng.randint(-200000, 200000))
        add(x, rng.randint(1, 32000))
    # Gain clamp: a limit just below |x|
    clamped = 0
    while clamped < 40:
        x = (rng.randint(-300000, 300000), rng.randint(-300000, 300000))
        limit = min(math.isqrt(x[0] ** 2 + x[1] ** 2), 65535)
        if limit * limit == x[0] ** 2 + x[1] ** 2 or limit == 0:
            continue
        power = x[0] ** 2 + x[1] ** 2
        e = 2 * ((power.bit_length() - 7) // 2)
        if (limit * RS[table_index(x)]) >> (e // 2 + 4) > 65535:
            clamped += 1
            add(x, limit)
    # Every table entry, several times
    hits = [0] * 192
    while min(hits) < 8:
        scale = rng.randint(0, 19)
        x = (rng.randint(-(1 << scale), 1 << scale), rng.randint(-(1 << scale), 1 << scale))
        x = (min(max(x[0], low), high), min(max(x[1], low), high))
        index = table_index(x)
        if index is None or hits[index] >= 8:
            continue
        hits[index] += 1
        power = x[0] ** 2 + x[1] ** 2
        add(x, rng.randint(0, min(math.isqrt(power) - 1, 65535)))
    while len(rows) < 5000:
        x = (rng.randint(low, high), rng.randint(low, high))
        add(x, rng.choice((rng.randint(0, 65535), rng.randint(0, 4096))))
    return rows


def qam_mapper_rows(rng):
    level_max = max(size_constants(*size)[1] for size in sizes())
    top_unit = [unit_step(255, level_max, modulation) for modulation in range(4)]
    rows = []
    for modulation in range(4):
        for index in range(256):
            for unit in (top_unit[modulation], rng.randint(0, top_unit[modulation])):
                point, outer, levels = qam_map(index, modulation, unit)
                rows.append([index, modulation, unit] + list(point) + list(outer) + list(levels))
    for unit in (0, 1):
        for modulation in range(4):
            index = rng.randint(0, 255)
            point, outer, levels = qam_map(index, modulation, unit)
            rows.append([index, modulation, unit] + list(point) + list(outer) + list(levels))
    return rows


def clipper_rows(rng, width):
    low, high = -(1 << (width - 1)), (1 << (width - 1)) - 1
    rows = []
    while len(rows) < 1500:
        mode = int(rng.random() < 0.4)
        x = [(random_sample(rng, width), random_sample(rng, width)) for _ in range(4)]
        if rng.random() < 0.05:
            x = [(low, low), (high, high), (low, high), (0, 0)]
        threshold = rng.choice((0, 65535, rng.randint(0, 65535), rng.randint(0, 1 << (width - 1))))
        error = [(rng.randint(-(1 << 19), (1 << 19) - 1), rng.randint(-(1 << 19), (1 << 19) - 1))
                 if rng.random() < 0.3 else (rng.randint(-3000, 3000), rng.randint(-3000, 3000))
                 for _ in range(2)]
        allowance = rng.choice((0, 65535, rng.randint(0, 65535), rng.randint(0, 2000)))
        y = [magnitude_limit(sample, threshold) for sample in x]
        limited = [magnitude_limit(value, allowance) for value in error]
        rows.append([mode] + flat(x) + [threshold] + flat(error) + [allowance] + flat(y) + flat(limited))
    return rows


def constraint_rows(rng, width):
    size_list = sizes()
    low, high = -(1 << (width - 1)), (1 << (width - 1)) - 1
    rows = []
    while len(rows) < 2500:
        n, a, b, c = rng.choice(size_list)
        shift, level, gain = size_constants(n, a, b, c)
        modulation = rng.randint(0, 3)
        power = rng.choice((128, 255, rng.randint(1, 255)))
        unit = unit_step(power, level, modulation, width)
        allowance = allowance_of(rng.randint(0, 255), unit)
        choice = rng.random()
        if choice < 0.05:
            gain = rng.choice((0, (1 << 17) - 1, rng.randint(0, (1 << 17) - 1)))
        if choice > 0.9:
            allowance = rng.choice((0, 65535, rng.randint(0, 65535)))
        z, indices = [], []
        for _ in range(2):
            index = rng.randint(0, 255)
            point, _, _ = qam_map(index, modulation, unit)
            if rng.random() < 0.6 and gain > 0:
                # Near the ideal point, so that errors straddle the allowance
                spread = max(allowance * 2, 16)
                sample = []
                for rail in range(2):
                    target = point[rail] + rng.randint(-spread, spread)
                    sample.append(min(max((target << 14) // gain, low), high))
                z.append(tuple(sample))
            else:
                z.append((random_sample(rng, width), random_sample(rng, width)))
            indices.append(index)
        error, limited, out, saturated = [], [], [], 0
        for sample in range(2):
            e, lim, o, sat = constraint(z[sample], indices[sample], modulation, unit, allowance, gain, width)
            assert all(-(1 << 19) <= value < (1 << 19) for value in e)
            error.append(e)
            limited.append(lim)
            out.append(o)
            saturated |= int(sat) << sample
        rows.append(flat(z) + indices + [modulation, unit, allowance, gain] + flat(error) + [allowance]
                    + flat(limited) + flat(out) + [saturated])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    root = pathlib.Path(__file__).resolve().parent.parent
    parser.add_argument("--output", default=str(root / "tests" / "cases"))
    parser.add_argument("--seed", type=int, default=2048)
    args = parser.parse_args()
    cases = pathlib.Path(args.output)
    rng = random.Random(args.seed)

    butterflies = []
    for width in WIDTHS:
        butterflies.append(butterfly_rows(rng, width))
        write_vectors(cases / "unit_cfr_butterfly", f"width{width}.txt",
                      ["radix"] + lane_columns("x", 5) + lane_columns("y", 5), butterflies[-1])
        write_vectors(cases / "unit_cfr_twiddle_multiply", f"width{width}.txt",
                      ["shift"] + lane_columns("y", 5) + lane_columns("w", 5) + lane_columns("out", 5)
                      + ["saturated"], twiddle_multiply_rows(rng, width))
        write_vectors(cases / "unit_cfr_clipper", f"width{width}.txt",
                      ["constraint_mode"] + lane_columns("x", 4) + ["threshold"] + lane_columns("c", 2)
                      + ["allowance"] + lane_columns("y", 4) + lane_columns("limited", 2),
                      clipper_rows(rng, width))
        write_vectors(cases / "unit_cfr_constraint", f"width{width}.txt",
                      lane_columns("z", 2) + ["index0", "index1", "modulation", "unit", "allowance", "gain"]
                      + lane_columns("c", 2) + ["allowance_out"] + lane_columns("limited", 2)
                      + lane_columns("out", 2) + ["saturated"], constraint_rows(rng, width))

    requests, words = twiddle_generator_rows(rng)
    write_vectors(cases / "unit_cfr_twiddle_generator", "requests.txt",
                  ["request_valid", "request_mode", "request_phase", "table_ce", "table_addr"]
                  + lane_columns("w", 5), requests)
    write_vectors(cases / "unit_cfr_twiddle_generator", "table.txt",
                  ["address", "even_re", "even_im", "odd_re", "odd_im"], words)
    limits = magnitude_limit_rows(rng)
    write_vectors(cases / "unit_cfr_magnitude_limit", "vectors.txt",
                  ["x_re", "x_im", "limit", "y_re", "y_im"], limits)
    mappings = qam_mapper_rows(rng)
    write_vectors(cases / "unit_cfr_qam_mapper", "vectors.txt",
                  ["index", "modulation", "unit", "point_re", "point_im", "outer_re", "outer_im",
                   "level_re", "level_im"], mappings)

    check_against_model(butterflies, limits, requests, mappings)

if __name__ == "__main__":
    main()
