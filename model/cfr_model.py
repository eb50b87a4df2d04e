#!/usr/bin/env python3
"""Ittiri-CFR reference model, bit-exact at the block's ports."""

from __future__ import annotations

import argparse
import json
import math
import os
import re
import shutil
import sys
import tempfile
from dataclasses import dataclass
from pathlib import Path

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
PACKAGE_FILE = ROOT / "rtl" / "cfr_pkg.sv"
CASES_DIR = ROOT / "tests" / "cases"

RESOURCE_BLOCKS = 133
SUBCARRIERS = 12 * RESOURCE_BLOCKS
FFT_SIZE = 2048
BAND_START_BIN = 1248
EMPTY_WORDS = (398, 623)
ROWS = 256
ITERATIONS = 2
DRAIN_CYCLES = 14
QAM_SCALE = (2896, 1295, 632, 314)
C3 = 14189
C1, C2, S1, S2 = 5063, -13255, 15582, 9630
ONE = 16384
NO_CLIP = 0xFFFF
# The radio's clip threshold, in dB above the RMS of the first IFFT output
OPERATING_LEVEL_DB = 6.5

REFUSE_NOT_CONTIGUOUS = 1
REFUSE_SIZE = 2
REFUSE_MIXED_SETTINGS = 4
REFUSE_EMPTY = 8


class ModelError(Exception):
    pass


# Integer helpers

def round_half_up(numerator, denominator):
    return (2 * numerator + denominator) // (2 * denominator)


def round_sqrt(numerator, denominator):
    """Nearest integer to sqrt(numerator / denominator), exact."""
    return (math.isqrt(4 * numerator // denominator) + 1) // 2


def round14(value):
    return (value + 8192) >> 14


def package_sample_width(path=PACKAGE_FILE):
    text = Path(path).read_text()
    match = re.search(r"parameter\s+int\s+SAMPLE_WIDTH\s*=\s*(\d+)\s*;", text)
    if not match:
        raise ModelError(f"no SAMPLE_WIDTH in {path}")
    width = int(match.group(1))
    if not 14 <= width <= 16:
        raise ModelError(f"SAMPLE_WIDTH {width} outside 14 to 16")
    return width


def rev4(value):
    value = np.asarray(value, dtype=np.int64)
    result = np.zeros_like(value)
    for digit in range(5):
        result |= ((value >> (2 * digit)) & 3) << (2 * (4 - digit))
    return result


# Size table

@dataclass(frozen=True)
class SizeEntry:
    rbs: int
    fives: int
    threes: int
    fours: int
    last_radix2: int
    stages: int
    shift: int
    reciprocal: int
    level: int
    gain: int

    @property
    def size(self):
        return 12 * self.rbs

    @property
    def plan(self):
        return (5,) * self.fives + (3,) * self.threes + (4,) * self.fours + (2,) * self.last_radix2


def smooth_factors(n):
    exponents = []
    for prime in (2, 3, 5):
        count = 0
        while n % prime == 0:
            n //= prime
            count += 1
        exponents.append(count)
    return exponents if n == 1 else None


def size_table():
    table = []
    for rbs in range(1, 129):
        factors = smooth_factors(rbs)
        if factors is None:
            continue
        twos, threes, fives = factors
        fours = (twos + 2) // 2
        last_radix2 = (twos + 2) % 2
        shift = fives + threes + 1 + fours
        size = 12 * rbs
        table.append(SizeEntry(
            rbs=rbs, fives=fives, threes=threes + 1, fours=fours, last_radix2=last_radix2,
            stages=shift + last_radix2, shift=shift,
            reciprocal=round_half_up(1 << 24, size),
            level=round_sqrt(1 << (32 + 2 * shift), size),
            gain=round_half_up(1 << (14 + 2 * shift), size)))
    return table


SIZE_TABLE = size_table()
SIZE_BY_RBS = {entry.rbs: entry for entry in SIZE_TABLE}


class Plan:
    """Mixed-radix decimation-in-frequency plan of one transform."""

    def __init__(self, radices):
        self.radices = tuple(radices)
        self.stages = len(self.radices)
        self.size = int(np.prod(self.radices))
        self.strides = [int(np.prod(self.radices[t + 1:])) for t in range(self.stages)]
        self.products = [int(np.prod(self.radices[:t])) for t in range(self.stages)]
        self.word_radices = list(self.radices[:-1])
        self.word_weights = [stride // 2 for stride in self.strides[:-1]]
        if self.radices[-1] == 4:
            self.word_radices.append(2)
            self.word_weights.append(1)

    def position(self, frequency):
        frequency = np.asarray(frequency, dtype=np.int64)
        position = np.zeros_like(frequency)
        for radix, stride, product in zip(self.radices, self.strides, self.products):
            position += ((frequency // product) % radix) * stride
        return position

    def group(self, words):
        words = np.asarray(words, dtype=np.int64)
        group = np.zeros_like(words)
        for radix, weight in zip(self.word_radices, self.word_weights):
            group ^= ((words // weight) % radix) & 1
        return group


IFFT_PLAN = Plan((4, 4, 4, 4, 4, 2))


# Bank mapping

def region_address(plan, base, words):
    """Type A layout: bank and row of words of a region starting at address base."""
    words = np.asarray(words, dtype=np.int64)
    address = base + (words >> 1)
    if np.any(address > 511):
        raise ModelError("region address beyond 511")
    return 2 * ((address >> 8) & 1) + plan.group(words), address & 0xFF


def fft_address(words):
    """Type H layout of the FFT."""
    words = np.asarray(words, dtype=np.int64)
    group = (words ^ (words >> 2) ^ (words >> 4) ^ (words >> 6) ^ (words >> 8)) & 1
    address = words >> 1
    return 2 * ((address >> 8) & 1) + group, address & 0xFF


# Constellations

def gray_decode(bits):
    bits = np.asarray(bits, dtype=np.int64)
    return bits ^ (bits >> 1) ^ (bits >> 2) ^ (bits >> 3)


def qam_levels(index, modulation):
    bits = modulation + 1
    index = np.asarray(index, dtype=np.int64)
    mask = (1 << bits) - 1
    peak = mask
    level_i = 2 * gray_decode((index >> bits) & mask) - peak
    level_q = 2 * gray_decode(index & mask) - peak
    return level_i, level_q


def unit_step(power, rbs, modulation, sample_width=16):
    shift = 39 - sample_width
    return (power * SIZE_BY_RBS[rbs].level * QAM_SCALE[modulation] + (1 << (shift - 1))) >> shift


def allowance(evm, unit):
    return min((evm * unit + 32) >> 6, 65535)


def qam_point(index, modulation, unit):
    level_i, level_q = qam_levels(index, modulation)
    return np.stack([level_i * unit, level_q * unit], axis=-1)


# Magnitude limit

RS_TABLE = np.array([round_sqrt(1 << 40, 64 + i) for i in range(192)], dtype=np.int64)


def magnitude_limit(x, limit):
    """ML(x, A): x is (..., 2) of integers, limit a 16-bit magnitude."""
    x = np.asarray(x, dtype=np.int64)
    real, imag = x[..., 0], x[..., 1]
    limit = np.broadcast_to(np.asarray(limit, dtype=np.int64), real.shape)
    power = real * real + imag * imag
    over = power > limit * limit
    length = np.frexp(np.maximum(power, 1).astype(np.float64))[1].astype(np.int64)
    exponent = np.where(power >= 64, 2 * ((length - 7) // 2),
                        np.where(power < 4, -6, np.where(power < 16, -4, -2)))
    reduced = np.where(exponent >= 0, power >> np.maximum(exponent, 0),
                       power << np.maximum(-exponent, 0))
    index = np.clip(reduced - 64, 0, 191)
    gain = np.minimum((limit * RS_TABLE[index]) >> (exponent // 2 + 4), 65535)
    limited = np.stack([(real * gain + 32768) >> 16, (imag * gain + 32768) >> 16], axis=-1)
    return np.where(over[..., None], limited, x)


def sample_power(x):
    x = np.asarray(x, dtype=np.int64)
    return x[..., 0] * x[..., 0] + x[..., 1] * x[..., 1]


def limited_count(x, limit):
    """Samples that ML(x, A) scales, those whose power exceeds A²."""
    return int(np.count_nonzero(sample_power(x) > int(limit) * int(limit)))


# Butterflies and twiddles

def butterfly(radix, x):
    """Radix-r butterfly on x of shape (..., r, 2); exact except the Q14 roundings."""
    x = np.asarray(x, dtype=np.int64)

    def lane(real, imag):
        return np.stack([real, imag], axis=-1)

    if radix == 2:
        return np.stack([x[..., 0, :] + x[..., 1, :], x[..., 0, :] - x[..., 1, :]], axis=-2)

    if radix == 4:
        x0, x1, x2, x3 = (x[..., j, :] for j in range(4))
        a = x0 - x2
        b = x1 - x3
        y0 = x0 + x1 + x2 + x3
        y1 = lane(a[..., 0] + b[..., 1], a[..., 1] - b[..., 0])
        y2 = (x0 + x2) - (x1 + x3)
        y3 = lane(a[..., 0] - b[..., 1], a[..., 1] + b[..., 0])
        return np.stack([y0, y1, y2, y3], axis=-2)

    if radix == 3:
        t1 = x[..., 1, :] + x[..., 2, :]
        t2 = x[..., 1, :] - x[..., 2, :]
        m = (x[..., 0, :] << 14) - (t1 << 13)
        y0 = x[..., 0, :] + t1
        y1 = lane(round14(m[..., 0] + C3 * t2[..., 1]), round14(m[..., 1] - C3 * t2[..., 0]))
        y2 = lane(round14(m[..., 0] - C3 * t2[..., 1]), round14(m[..., 1] + C3 * t2[..., 0]))
        return np.stack([y0, y1, y2], axis=-2)

    if radix == 5:
        x0, x1, x2, x3, x4 = (x[..., j, :] for j in range(5))
        t1 = x1 + x4
        t2 = x2 + x3
        t3 = x1 - x4
        t4 = x2 - x3
        y0 = x0 + t1 + t2
        a1 = (x0 << 14) + C1 * t1 + C2 * t2
        a2 = (x0 << 14) + C2 * t1 + C1 * t2
        b1 = S1 * t3 + S2 * t4
        b2 = S2 * t3 - S1 * t4
        y1 = lane(round14(a1[..., 0] + b1[..., 1]), round14(a1[..., 1] - b1[..., 0]))
        y4 = lane(round14(a1[..., 0] - b1[..., 1]), round14(a1[..., 1] + b1[..., 0]))
        y2 = lane(round14(a2[..., 0] + b2[..., 1]), round14(a2[..., 1] - b2[..., 0]))
        y3 = lane(round14(a2[..., 0] - b2[..., 1]), round14(a2[..., 1] + b2[..., 0]))
        return np.stack([y0, y1, y2, y3, y4], axis=-2)

    raise ModelError(f"no butterfly of radix {radix}")


def twiddle_table():
    """Quarter-wave table T[m], m = 0 to 511, as (re, im)."""
    angle = 2 * np.pi * np.arange(512) / FFT_SIZE
    real = np.floor(np.cos(angle) * ONE + 0.5).astype(np.int64)
    imag = np.floor(-np.sin(angle) * ONE + 0.5).astype(np.int64)
    return np.stack([real, imag], axis=-1)


TWIDDLE_TABLE = twiddle_table()


def complex_multiply_q14(a, b):
    return np.stack([round14(a[..., 0] * b[..., 0] - a[..., 1] * b[..., 1]),
                     round14(a[..., 0] * b[..., 1] + a[..., 1] * b[..., 0])], axis=-1)


def twiddle(p, product, size, count, table=TWIDDLE_TABLE):
    """Twiddles W^0 .. W^(count-1) of butterflies at p in a stage with Q_t = product."""
    p = np.asarray(p, dtype=np.int64)
    reciprocal = round_half_up(1 << 24, size)
    phase = p * product * reciprocal
    m = (phase + 4096) >> 13
    epsilon = phase - (m << 13)
    delta = (epsilon * 51472 + 4096) >> 13
    entry = table[m & 511]
    turns = (m >> 9) & 3
    real = entry[..., 0]
    imag = entry[..., 1]
    rotated_re = np.select([turns == 0, turns == 1, turns == 2], [real, imag, -real], -imag)
    rotated_im = np.select([turns == 0, turns == 1, turns == 2], [imag, -real, -imag], real)
    w1 = np.stack([rotated_re + ((rotated_im * delta + (1 << 23)) >> 24),
                   rotated_im - ((rotated_re * delta + (1 << 23)) >> 24)], axis=-1)
    w0 = np.stack([np.full_like(p, ONE), np.zeros_like(p)], axis=-1)
    powers = [w0, w1]
    if count > 2:
        w2 = complex_multiply_q14(w1, w1)
        powers += [w2, complex_multiply_q14(w2, w1), complex_multiply_q14(w2, w2)]
    return np.stack(powers[:count], axis=-2)


# Memories

def pack_samples(samples):
    """(..., 2 slots, 2 rails) to 64-bit words: slot 0 in 31:0, I in the upper half."""
    fields = (np.asarray(samples, dtype=np.int64) & 0xFFFF).astype(np.uint64)
    low = (fields[..., 0, 0] << np.uint64(16)) | fields[..., 0, 1]
    high = (fields[..., 1, 0] << np.uint64(16)) | fields[..., 1, 1]
    return low | (high << np.uint64(32))


def unpack_samples(words, sample_width):
    words = np.asarray(words, dtype=np.uint64)
    shifts = np.array([[16, 0], [48, 32]], dtype=np.uint64)
    fields = ((words[..., None, None] >> shifts) & np.uint64(0xFFFF)).astype(np.int64)
    fields &= (1 << sample_width) - 1
    return fields - ((fields >> (sample_width - 1)) << sample_width)


class WordMemory:
    """A group of 256-word banks of two samples each."""

    def __init__(self, name, banks, sample_width):
        self.name = name
        self.sample_width = sample_width
        self.words = np.zeros((banks, ROWS), dtype=np.uint64)
        self.written = np.zeros((banks, ROWS), dtype=bool)

    def forget(self):
        self.written[:] = False

    def read(self, bank, row, empty=None):
        bank = np.asarray(bank)
        row = np.asarray(row)
        if empty is None:
            empty = np.zeros(bank.shape, dtype=bool)
        live = ~empty
        if not self.written[bank[live], row[live]].all():
            raise ModelError(f"{self.name}: read of a word not written during this symbol")
        words = np.where(empty, np.uint64(0), self.words[np.where(live, bank, 0), np.where(live, row, 0)])
        return unpack_samples(words, self.sample_width)

    def write(self, bank, row, samples=None):
        if samples is not None:
            self.words[bank, row] = pack_samples(samples)
        self.written[bank, row] = True


# Pass schedule and bank check

class PassLog:
    """Reads and writes of one pass, cycle by cycle, relative to its first read."""

    def __init__(self, name, source, destination):
        self.name = name
        self.source = source
        self.destination = destination
        self.reads = []
        self.writes = []
        self.next_read = 0
        self.last_write = -1
        self.bubbles = 0
        self.splits = 0

    def place(self, count, span, write_offsets):
        """Issue count items of span read cycles; writes at the given offsets from the first read."""
        start = max(self.next_read, self.last_write + 1 - write_offsets[0])
        self.bubbles += start - self.next_read
        first = start + span * np.arange(count, dtype=np.int64)
        self.next_read = start + span * count
        if count:
            self.last_write = int(first[-1]) + write_offsets[-1]
        return first

    def place_split(self, split):
        """Element items of one or two read cycles; the write follows the last read by 12."""
        spans = 1 + split.astype(np.int64)
        start = max(self.next_read, self.last_write + 1 - 12)
        self.bubbles += start - self.next_read
        first = start + np.concatenate(([0], np.cumsum(spans)[:-1])).astype(np.int64)
        self.next_read = start + int(spans.sum())
        self.splits += int(split.sum())
        if len(spans):
            self.last_write = int(first[-1] + spans[-1] - 1) + 12
        return first

    @staticmethod
    def event(memory, cycle, bank, row):
        flat = (np.ravel(np.asarray(value, dtype=np.int64)) for value in np.broadcast_arrays(cycle, bank, row))
        return (memory, *flat)

    def read(self, memory, cycle, bank, row):
        self.reads.append(self.event(memory, cycle, bank, row))

    def write(self, memory, cycle, bank, row):
        self.writes.append(self.event(memory, cycle, bank, row))

    @property
    def cycles(self):
        return self.next_read


PORT_WORDS = {"A": 2, "B": 2, "outgoing": 2, "incoming": 1}


def needs_split(bank):
    """A read pair whose two words lie in one bank takes two cycles."""
    return bank[..., 0] == bank[..., 1]


def check_pass(log):
    """Problems of one pass: a bank accessed twice in a cycle, too many words a cycle,
    or a word written twice."""
    problems = []
    both = {event[0] for event in log.reads} & {event[0] for event in log.writes}
    if both:
        problems.append(f"{log.name}: {', '.join(sorted(both))} read and written in one pass")
    for kind, events in (("read", log.reads), ("write", log.writes)):
        by_memory = {}
        for memory, cycle, bank, row in events:
            by_memory.setdefault(memory, []).append((cycle, bank, row))
        for memory, parts in by_memory.items():
            cycle = np.concatenate([p[0] for p in parts])
            bank = np.concatenate([p[1] for p in parts])
            row = np.concatenate([p[2] for p in parts])
            if len(cycle) == 0:
                continue
            if bank.min() < 0 or bank.max() > 3 or row.min() < 0 or row.max() >= ROWS:
                problems.append(f"{log.name}: {kind} of {memory} outside the memory")
                continue
            keys, counts = np.unique(cycle * 4 + bank, return_counts=True)
            if np.any(counts > 1):
                where = keys[counts > 1][0]
                problems.append(f"{log.name}: {kind} of {memory} bank {where % 4} twice in cycle {where // 4}")
            cycles, counts = np.unique(cycle, return_counts=True)
            if np.any(counts > PORT_WORDS[memory]):
                busiest = cycles[counts.argmax()]
                problems.append(f"{log.name}: {kind} of {memory}, {counts.max()} words in cycle {busiest}")
            if kind == "write":
                words, counts = np.unique(bank * ROWS + row, return_counts=True)
                if np.any(counts > 1):
                    word = words[counts > 1][0]
                    problems.append(f"{log.name}: {memory} bank {word // ROWS} row {word % ROWS} written twice")
    return problems


# User maps

@dataclass
class User:
    number: int
    rb0: int
    rbs: int
    modulation: int
    evm: int
    power: int
    base: int = 0
    offset: int = 0
    sample_width: int = 16

    @property
    def entry(self):
        return SIZE_BY_RBS[self.rbs]

    @property
    def size(self):
        return 12 * self.rbs

    @property
    def plan(self):
        return Plan(self.entry.plan)

    @property
    def stages(self):
        return self.entry.stages

    @property
    def unit(self):
        return unit_step(self.power, self.rbs, self.modulation, self.sample_width)

    @property
    def allowance(self):
        return allowance(self.evm, self.unit)


def encode_entry(user, modulation, evm, power):
    return 1 | (user << 1) | (modulation << 5) | (evm << 7) | (power << 15)


def encode_map(users):
    """Map entries 0 to 255 from user dictionaries {rb0, rbs, user, mod, evm, power}."""
    entries = [0] * 256
    for item in users:
        for rb in range(item["rb0"], item["rb0"] + item["rbs"]):
            if rb >= RESOURCE_BLOCKS:
                raise ModelError(f"user {item['user']} runs past RB {RESOURCE_BLOCKS - 1}")
            if entries[rb]:
                raise ModelError(f"RB {rb} given twice")
            entries[rb] = encode_entry(item["user"], item["mod"], item["evm"], item["power"])
    return entries


def check_map(entries):
    """Swap check: the users in rb0 order, and the refusal bits (0 when accepted)."""
    entries = list(entries) + [0] * (256 - len(entries))
    runs = {}
    refusal = 0
    previous = None
    for rb in range(RESOURCE_BLOCKS):
        entry = entries[rb]
        if not entry & 1:
            previous = None
            continue
        number = (entry >> 1) & 15
        settings = (entry >> 5) & 0x3FFFF
        if number in runs:
            run = runs[number]
            if previous != number:
                refusal |= REFUSE_NOT_CONTIGUOUS
            if run["settings"] != settings:
                refusal |= REFUSE_MIXED_SETTINGS
            run["rbs"] += 1
        else:
            runs[number] = {"rb0": rb, "rbs": 1, "settings": settings}
        previous = number
    if not runs:
        refusal |= REFUSE_EMPTY
    users = []
    for number, run in runs.items():
        if run["rbs"] not in SIZE_BY_RBS:
            refusal |= REFUSE_SIZE
        settings = run["settings"]
        users.append(User(number=number, rb0=run["rb0"], rbs=run["rbs"], modulation=settings & 3,
                          evm=(settings >> 2) & 0xFF, power=(settings >> 10) & 0xFF))
    users.sort(key=lambda user: user.rb0)
    base = 0
    offset = 0
    for user in users:
        user.base = base
        user.offset = offset
        base += user.size // 4
        offset += user.size
    return users, refusal


def beats_per_symbol(users):
    return -(-sum(user.size for user in users) // 8)


# Engine

class CfrEngine:
    """Working sets, outgoing and incoming buffers, and the pass sequence of one symbol."""

    def __init__(self, sample_width=None, compute=True, table=None):
        self.sample_width = package_sample_width() if sample_width is None else sample_width
        self.compute = compute
        self.table = TWIDDLE_TABLE if table is None else table
        self.memories = {name: WordMemory(name, 4, self.sample_width) for name in ("A", "B", "outgoing")}
        self.incoming = [np.zeros(ROWS, dtype=np.uint64) for _ in range(2)]
        self.next_buffer = 0
        self.saturations = 0
        self.logs = []
        self.constraint_records = []
        self.clip_counts = []
        self.clip_powers = []

    # arithmetic

    def saturate(self, value):
        low = -(1 << (self.sample_width - 1))
        high = (1 << (self.sample_width - 1)) - 1
        limited = np.clip(value, low, high)
        # One event per sample whose I or Q rail saturates (the last axis holds the rails)
        self.saturations += int(np.count_nonzero(np.any(limited != value, axis=-1)))
        return limited

    def scale(self, y, w, shift):
        """Twiddle multiply, the stage's shift with one rounding, and saturation."""
        real = y[..., 0] * w[..., 0] - y[..., 1] * w[..., 1]
        imag = y[..., 0] * w[..., 1] + y[..., 1] * w[..., 0]
        half = 1 << (13 + shift)
        return self.saturate(np.stack([(real + half) >> (14 + shift), (imag + half) >> (14 + shift)], axis=-1))

    # pass bookkeeping

    def begin(self, name, source, destination):
        log = PassLog(name, source, destination)
        self.logs.append(log)
        return log

    def read(self, log, memory, cycle, bank, row, empty=None):
        """Logs the reads (none for empty words) and returns the words' samples."""
        if empty is None:
            log.read(memory, cycle, bank, row)
        else:
            live = ~np.asarray(empty)
            cycle = np.broadcast_to(cycle, live.shape)
            log.read(memory, cycle[live], np.asarray(bank)[live], np.asarray(row)[live])
        samples = self.memories[memory].read(bank, row, empty)
        return samples if self.compute else None

    def write(self, log, memory, cycle, bank, row, samples):
        log.write(memory, cycle, bank, row)
        self.memories[memory].write(bank, row, samples if self.compute else None)

    # transform stages

    def type_a_stage(self, log, plan, stage, base, source, destination, inverse, empty_words=None):
        """Stage of a type A transform on one region."""
        radix = plan.radices[stage]
        shift = 0 if radix == 2 else 1
        half_size = plan.size // 2

        if stage < plan.stages - 1:
            half = plan.strides[stage] // 2
            words = np.arange(half_size, dtype=np.int64)
            first = words[(words // half) % radix == 0]
            group = first[:, None] + half * np.arange(radix, dtype=np.int64)[None, :]
            span = (radix + 1) // 2
            offsets = [13, 14, 15] if radix == 5 else [12, 13]
            start = log.place(len(first), span, offsets)
            lane = np.arange(radix, dtype=np.int64)[None, :] // 2
            bank, row = region_address(plan, base, group)
            empty = None
            if empty_words is not None:
                empty = (group >= empty_words[0]) & (group <= empty_words[1])
            samples = self.read(log, source, start[:, None] + lane, bank, row, empty)
            if self.compute:
                if inverse:
                    samples = samples[..., ::-1]
                p_a = (2 * first) % plan.strides[stage]
                out = []
                for slot, p in ((0, p_a), (1, p_a + 1)):
                    y = butterfly(radix, samples[:, :, slot, :])
                    w = twiddle(p, plan.products[stage], plan.size, radix, self.table)
                    out.append(self.scale(y, w, shift))
                samples = np.stack(out, axis=2)
                if inverse:
                    samples = samples[..., ::-1]
            self.write(log, destination, start[:, None] + offsets[0] + lane, bank, row, samples)
            return

        if radix == 4:
            quads = np.arange(plan.size // 4, dtype=np.int64)
            group = np.stack([2 * quads, 2 * quads + 1], axis=1)
        else:
            pairs = np.arange(0, half_size, 2, dtype=np.int64)
            group = np.stack([pairs, pairs + 1], axis=1)
        start = log.place(len(group), 1, [12])
        bank, row = region_address(plan, base, group)
        samples = self.read(log, source, start[:, None], bank, row)
        if self.compute:
            if inverse:
                samples = samples[..., ::-1]
            unity = np.array([ONE, 0], dtype=np.int64)
            if radix == 4:
                y = butterfly(4, samples.reshape(-1, 4, 2))
                samples = self.scale(y, unity, shift).reshape(-1, 2, 2, 2)
            else:
                y = butterfly(2, samples)
                samples = self.scale(y, unity, shift)
            if inverse:
                samples = samples[..., ::-1]
        self.write(log, destination, start[:, None] + 12, bank, row, samples)

    def type_h_stage(self, log, stage, source, destination):
        """Stage of the 2,048-point FFT in the type H layout (stage 0 is the radix-2 one)."""
        if stage == 0:
            first = np.arange(0, 1024, 2, dtype=np.int64)
            group = np.stack([first, first + 1], axis=1)
            start = log.place(len(first), 1, [12])
            bank, row = fft_address(group)
            samples = self.read(log, source, start[:, None], bank, row)
            if self.compute:
                y = butterfly(2, samples)
                w = twiddle(group, 1, FFT_SIZE, 2, self.table)
                samples = self.scale(y, w, 1)
            self.write(log, destination, start[:, None] + 12, bank, row, samples)
            return

        stride = 4 ** (5 - stage)
        words = np.arange(1024, dtype=np.int64)
        first = words[(words // stride) % 4 == 0]
        group = first[:, None] + stride * np.arange(4, dtype=np.int64)[None, :]
        start = log.place(len(first), 2, [12, 13])
        lane = np.arange(4, dtype=np.int64)[None, :] // 2
        bank, row = fft_address(group)
        samples = self.read(log, source, start[:, None] + lane, bank, row)
        if self.compute:
            p = first % stride
            w = twiddle(p, 2 * 4 ** (stage - 1), FFT_SIZE, 4, self.table)
            out = [self.scale(butterfly(4, samples[:, :, slot, :]), w, 1) for slot in (0, 1)]
            samples = np.stack(out, axis=2)
        self.write(log, destination, start[:, None] + 12 + lane, bank, row, samples)

    # element passes

    def incoming_indices(self, words, received):
        """Eight indices of each incoming word; words past the received beats read as zero."""
        buffer = self.incoming[self.current_buffer]
        data = np.where(words < received, buffer[np.minimum(words, ROWS - 1)], np.uint64(0))
        shifts = (8 * np.arange(8)).astype(np.uint64)
        return ((data[..., None] >> shifts) & np.uint64(0xFF)).astype(np.int64)

    def load(self, users, received):
        log = self.begin("load", "incoming", "A/B")
        for user in users:
            destination = "A" if user.stages % 2 == 0 else "B"
            k = np.arange(0, user.size, 4, dtype=np.int64)
            stream = user.offset + k
            start = log.place(len(k), 1, [12])
            log.read("incoming", start, 0, stream // 8)
            group = np.stack([k // 2, k // 2 + 1], axis=1)
            bank, row = region_address(user.plan, user.base, group)
            samples = None
            if self.compute:
                indices = self.incoming_indices(stream // 8, received)
                quarter = (stream % 8)[:, None] + np.arange(4)[None, :]
                chosen = np.take_along_axis(indices, quarter, axis=1)
                points = qam_point(chosen, user.modulation, user.unit)
                samples = self.saturate(points).reshape(-1, 2, 2, 2)
            self.write(log, destination, start[:, None] + 12, bank, row, samples)

    def dft(self, users, inverse):
        """User DFT (or IDFT) sweeps."""
        longest = max(user.stages for user in users)
        for sweep in range(1, longest + 1):
            if inverse:
                source = "B" if sweep % 2 == 1 else "A"
            else:
                source = "B" if (longest - sweep) % 2 == 0 else "A"
            destination = "A" if source == "B" else "B"
            log = self.begin(f"{'idft' if inverse else 'dft'} sweep {sweep}", source, destination)
            for user in users:
                if inverse:
                    stage = sweep - 1
                else:
                    stage = sweep - (longest - user.stages) - 1
                if 0 <= stage < user.stages:
                    self.type_a_stage(log, user.plan, stage, user.base, source, destination, inverse)

    def map(self, users):
        log = self.begin("map", "A", "B")
        rb_user = np.full(RESOURCE_BLOCKS, -1, dtype=np.int64)
        for index, user in enumerate(users):
            rb_user[user.rb0:user.rb0 + user.rbs] = index
        carrier = np.arange(0, SUBCARRIERS, 2, dtype=np.int64)
        owner = rb_user[carrier // 12]
        bins = (carrier + BAND_START_BIN) % FFT_SIZE
        count = len(carrier)
        source_bank = np.zeros((count, 2), dtype=np.int64)
        source_row = np.zeros((count, 2), dtype=np.int64)
        source_slot = np.zeros((count, 2), dtype=np.int64)
        for index, user in enumerate(users):
            mine = owner == index
            k = carrier[mine] - 12 * user.rb0
            position = user.plan.position(np.stack([k, k + 1], axis=1))
            bank, row = region_address(user.plan, user.base, position >> 1)
            source_bank[mine] = bank
            source_row[mine] = row
            source_slot[mine] = position & 1
        allocated = owner >= 0
        split = allocated & needs_split(source_bank)
        start = log.place_split(split)
        cycles = np.stack([start, start + split], axis=1)
        live = np.repeat(allocated[:, None], 2, axis=1)
        samples = self.read(log, "A", cycles, source_bank, source_row, ~live)
        if self.compute:
            samples = np.take_along_axis(samples, source_slot[:, :, None, None], axis=2)[:, :, 0, :]
        bank, row = region_address(IFFT_PLAN, 0, bins // 2)
        self.write(log, "B", start + split + 12, bank, row, samples)

    def ifft(self, last):
        for stage in range(IFFT_PLAN.stages):
            source = "B" if stage % 2 == 0 else "A"
            destination = "A" if source == "B" else "B"
            if last and stage == IFFT_PLAN.stages - 1:
                destination = "outgoing"
            log = self.begin(f"ifft stage {stage + 1}", source, destination)
            self.type_a_stage(log, IFFT_PLAN, stage, 0, source, destination, True,
                              empty_words=EMPTY_WORDS if stage == 0 else None)

    def clip(self, threshold):
        log = self.begin("clip", "B", "A")
        first = np.arange(0, 1024, 2, dtype=np.int64)
        start = log.place(len(first), 1, [12])
        source = np.stack([rev4(first), rev4(first + 1)], axis=1)
        bank, row = region_address(IFFT_PLAN, 0, source)
        samples = self.read(log, "B", start[:, None], bank, row)
        if self.compute:
            self.clip_counts.append(limited_count(samples, threshold))
            self.clip_powers.append(sample_power(samples).ravel())
            samples = magnitude_limit(samples, threshold)
        bank, row = fft_address(np.stack([first, first + 1], axis=1))
        self.write(log, "A", start[:, None] + 12, bank, row, samples)

    def fft(self):
        for stage in range(6):
            source = "A" if stage % 2 == 0 else "B"
            destination = "B" if source == "A" else "A"
            log = self.begin(f"fft stage {stage + 1}", source, destination)
            self.type_h_stage(log, stage, source, destination)

    def demap(self, users):
        log = self.begin("de-map", "A", "B")
        for user in users:
            k = np.arange(0, user.size, 4, dtype=np.int64)
            bins = (12 * user.rb0 + k + BAND_START_BIN) % FFT_SIZE
            start = log.place(len(k), 1, [12])
            bank, row = fft_address(np.stack([rev4(bins // 2), rev4(bins // 2 + 1)], axis=1))
            samples = self.read(log, "A", start[:, None], bank, row)
            bank, row = region_address(user.plan, user.base, np.stack([k // 2, k // 2 + 1], axis=1))
            self.write(log, "B", start[:, None] + 12, bank, row, samples)

    def constraint(self, users, odd, received):
        source, destination = ("A", "B") if odd else ("B", "A")
        log = self.begin(f"constraint, {'odd' if odd else 'even'} K", source, destination)
        for user in users:
            if user.stages % 2 != int(odd):
                continue
            k = np.arange(0, user.size, 2, dtype=np.int64)
            position = user.plan.position(np.stack([k, k + 1], axis=1))
            bank, row = region_address(user.plan, user.base, position >> 1)
            split = needs_split(bank)
            start = log.place_split(split)
            stream = user.offset + k
            log.read("incoming", start, 0, stream // 8)
            z = self.read(log, source, np.stack([start, start + split], axis=1), bank, row)
            samples = None
            if self.compute:
                z = np.take_along_axis(z, (position & 1)[:, :, None, None], axis=2)[:, :, 0, :]
                indices = self.incoming_indices(stream // 8, received)
                pair = (stream % 8)[:, None] + np.arange(2)[None, :]
                samples = self.constrain(user, z, np.take_along_axis(indices, pair, axis=1))
            out_bank, out_row = region_address(user.plan, user.base, k // 2)
            self.write(log, destination, start + split + 12, out_bank, out_row, samples)

    def constrain(self, user, z, indices):
        bits = user.modulation + 1
        levels = np.stack(qam_levels(indices, user.modulation), axis=-1)
        ideal = levels * user.unit
        x = (z * user.entry.gain + (1 << 13)) >> 14
        deviation = x - ideal
        outer = np.abs(levels) == (1 << bits) - 1
        free = outer & (np.sign(deviation) == np.sign(levels)) & (deviation != 0)
        bounded = np.where(free, 0, deviation)
        limited = magnitude_limit(bounded, user.allowance)
        out = self.saturate(ideal + limited + np.where(free, deviation, 0))
        self.constraint_records.append((user, ideal, np.where(free, deviation, 0), out))
        return out

    # symbol

    def store_beats(self, indices, received):
        buffer = self.incoming[self.current_buffer]
        data = np.zeros(8 * received, dtype=np.uint64)
        given = np.asarray(indices, dtype=np.uint64)[:8 * received]
        data[:len(given)] = given
        words = data.reshape(-1, 8) << (8 * np.arange(8)).astype(np.uint64)
        buffer[:received] = np.bitwise_or.reduce(words, axis=1)

    def process_symbol(self, user_map, indices, clip, beats=None):
        users, refusal = check_map(user_map)
        if refusal:
            raise ModelError(f"map refused by the swap check (reason {refusal:#x})")
        for user in users:
            user.sample_width = self.sample_width
        expected_beats = beats_per_symbol(users)
        received = expected_beats if beats is None else min(beats, expected_beats)
        self.current_buffer = self.next_buffer
        self.next_buffer ^= 1
        if self.compute:
            self.store_beats(indices, received)
        for memory in self.memories.values():
            memory.forget()
        self.logs = []
        self.constraint_records = []
        self.clip_counts = []
        self.clip_powers = []

        self.load(users, received)
        self.dft(users, inverse=False)
        self.map(users)
        self.ifft(last=False)
        for iteration in range(ITERATIONS):
            self.clip(clip)
            self.fft()
            self.demap(users)
            self.dft(users, inverse=True)
            self.constraint(users, True, received)
            self.constraint(users, False, received)
            self.dft(users, inverse=False)
            self.map(users)
            self.ifft(last=iteration == ITERATIONS - 1)

        # output reorder: time order from the outgoing buffer
        time = np.arange(FFT_SIZE, dtype=np.int64)
        bank, row = region_address(IFFT_PLAN, 0, rev4(time % 1024))
        words = self.memories["outgoing"].read(bank, row)
        if not self.compute:
            return None
        samples = np.take_along_axis(words, (time >> 10)[:, None, None], axis=1)[:, 0, :]
        return port_words(samples, self.sample_width)

    def cycle_estimate(self):
        return sum(log.cycles + DRAIN_CYCLES for log in self.logs)


def port_words(samples, sample_width):
    shifted = (np.asarray(samples, dtype=np.int64) << (16 - sample_width)) & 0xFFFF
    return ((shifted[:, 0] << 16) | shifted[:, 1]).astype(np.uint32)


def port_samples(words):
    """Port words back to signed 16-bit (I, Q)."""
    words = np.asarray(words, dtype=np.int64)
    fields = np.stack([(words >> 16) & 0xFFFF, words & 0xFFFF], axis=-1)
    return fields - ((fields >> 15) << 16)


def process_symbol(user_map, indices, clip, beats=None, sample_width=None, engine=None):
    """2,048 output words of one symbol; the engine keeps the saturation count."""
    engine = CfrEngine(sample_width) if engine is None else engine
    return engine.process_symbol(user_map, indices, clip, beats)


def schedule(user_map):
    """Address generation of every pass of one symbol, without data."""
    engine = CfrEngine(sample_width=16, compute=False)
    engine.process_symbol(user_map, None, NO_CLIP)
    return engine


def cycle_estimate(user_map):
    return schedule(user_map).cycle_estimate()


# Standalone transforms, for the floating-point cross-check

def run_user_transform(rbs, x, inverse=False, base=0, sample_width=16):
    """User DFT or IDFT of x (natural order in, natural order out)."""
    plan = Plan(SIZE_BY_RBS[rbs].plan)
    engine = CfrEngine(sample_width)
    x = np.asarray(x, dtype=np.int64)
    words = np.arange(plan.size // 2)
    bank, row = region_address(plan, base, words)
    source = "A"
    engine.memories[source].write(bank, row, x.reshape(-1, 2, 2))
    for stage in range(plan.stages):
        destination = "B" if source == "A" else "A"
        log = engine.begin(f"stage {stage + 1}", source, destination)
        engine.type_a_stage(log, plan, stage, base, source, destination, inverse)
        source = destination
    position = plan.position(np.arange(plan.size))
    bank, row = region_address(plan, base, position >> 1)
    words = engine.memories[source].read(bank, row)
    return np.take_along_axis(words, (position & 1)[:, None, None], axis=1)[:, 0, :], engine


def run_ifft(x, sample_width=16):
    engine = CfrEngine(sample_width)
    x = np.asarray(x, dtype=np.int64)
    bank, row = region_address(IFFT_PLAN, 0, np.arange(1024))
    engine.memories["B"].write(bank, row, x.reshape(-1, 2, 2))
    engine.ifft(last=False)
    time = np.arange(FFT_SIZE)
    bank, row = region_address(IFFT_PLAN, 0, rev4(time % 1024))
    words = engine.memories["B"].read(bank, row)
    return np.take_along_axis(words, (time >> 10)[:, None, None], axis=1)[:, 0, :], engine


def run_fft(x, sample_width=16):
    engine = CfrEngine(sample_width)
    x = np.asarray(x, dtype=np.int64)
    words = np.arange(1024)
    bank, row = fft_address(words)
    engine.memories["A"].write(bank, row, np.stack([x[:1024], x[1024:]], axis=1))
    engine.fft()
    frequency = np.arange(FFT_SIZE)
    bank, row = fft_address(rev4(frequency >> 1))
    words = engine.memories["A"].read(bank, row)
    return np.take_along_axis(words, (frequency & 1)[:, None, None], axis=1)[:, 0, :], engine


# Floating-point reference of the transmitted signal

def ideal_symbols(users, indices, received):
    stream = np.zeros(8 * received, dtype=np.int64)
    given = np.asarray(indices, dtype=np.int64)[:8 * received]
    stream[:len(given)] = given
    result = []
    for user in users:
        chosen = np.zeros(user.size, dtype=np.int64)
        available = stream[user.offset:user.offset + user.size]
        chosen[:len(available)] = available
        point = qam_point(chosen, user.modulation, user.unit)
        result.append(point[:, 0] + 1j * point[:, 1])
    return result


def reference_signal(users, symbols):
    """Ideal transmitted samples with the block's scaling, before CFR."""
    spectrum = np.zeros(FFT_SIZE, dtype=complex)
    for user, symbol in zip(users, symbols):
        carrier = 12 * user.rb0 + np.arange(user.size)
        spectrum[(carrier + BAND_START_BIN) % FFT_SIZE] = np.fft.fft(symbol) / 2 ** user.entry.shift
    return np.fft.ifft(spectrum) * FFT_SIZE / 32


def received_symbols(users, samples):
    """Per-user symbols recovered from output samples by an ideal receiver."""
    spectrum = np.fft.fft(samples) / (FFT_SIZE / 32)
    result = []
    for user in users:
        carrier = 12 * user.rb0 + np.arange(user.size)
        result.append(np.fft.ifft(spectrum[(carrier + BAND_START_BIN) % FFT_SIZE]) * 2 ** user.entry.shift)
    return result


def papr_db(samples):
    power = np.abs(samples) ** 2
    return 10 * np.log10(power.max() / power.mean())


# Constraint allowance check (R11)

# Truncating P to P' in [64, 256) lets ML exceed its limit by up to sqrt(1 + 1/64), and each rail rounds.
ALLOWANCE_TOLERANCE = 1.0079


def constraint_excess(engine):
    """Largest |error - free part| minus its bound, over the last symbol's constraint outputs."""
    worst = -math.inf
    for user, ideal, free, out in engine.constraint_records:
        error = out - ideal - free
        magnitude = np.sqrt((error.astype(np.float64) ** 2).sum(axis=-1))
        bound = user.allowance * ALLOWANCE_TOLERANCE + 1.0
        worst = max(worst, float((magnitude - bound).max()))
    return worst


# Vector cases

HEADER = "// generated by: python3 model/cfr_model.py case {}"


def load_case(folder):
    description = json.loads((Path(folder) / "case.json").read_text())
    if "raw_maps" in description and "maps" in description:
        raise ModelError("give either maps or raw_maps")
    if "raw_maps" in description:
        maps = [list(entries) for entries in description["raw_maps"]]
    else:
        maps = [encode_map(users) for users in description["maps"]]
    if not 1 <= len(maps) <= 2:
        raise ModelError("a case has one or two maps")
    for entries in maps:
        if len(entries) < RESOURCE_BLOCKS:
            raise ModelError("a raw map has 133 entries")
    return description, maps


def symbol_indices(seed, beats):
    return np.random.default_rng(seed).integers(0, 256, size=8 * beats, dtype=np.int64)


def is_unit_case(folder):
    path = Path(folder) / "case.json"
    if not path.exists():
        return True
    description = json.loads(path.read_text())
    return bool(description.get("unit")) or "symbols" not in description


def relative_name(folder):
    folder = Path(folder)
    if not folder.is_absolute():
        return str(folder)
    try:
        return str(folder.relative_to(ROOT))
    except ValueError:
        return str(folder)


def generate_case(folder, sample_width=None):
    folder = Path(folder)
    description, maps = load_case(folder)
    header = HEADER.format(relative_name(folder))
    if sample_width is not None:
        header = header.replace("cfr_model.py case", f"cfr_model.py --sample-width {sample_width} case")
    engine = CfrEngine(sample_width)
    refusals = [check_map(entries)[1] for entries in maps]

    jobs, beats_lines, expected, summary, clipped = [], [], [], [], []
    total_beats = 0
    symbols = description["symbols"]
    for number, symbol in enumerate(symbols):
        map_index = symbol["map"]
        if refusals[map_index]:
            raise ModelError(f"symbol {number} uses map {map_index}, which the swap check refuses")
        users, _ = check_map(maps[map_index])
        expected_beats = beats_per_symbol(users)
        sent = expected_beats if symbol.get("beats") is None else symbol["beats"]
        if not 1 <= sent <= 255:
            raise ModelError(f"symbol {number}: {sent} beats")
        if sent < expected_beats and number == len(symbols) - 1:
            raise ModelError("a short symbol completes only when another symbol follows it")
        clip = symbol["clip"]
        indices = symbol_indices(symbol["seed"], sent)
        before = engine.saturations
        words = engine.process_symbol(maps[map_index], indices, clip, sent)
        saturations = engine.saturations - before
        clipped.append(list(engine.clip_counts))
        excess = constraint_excess(engine)
        if excess > 0:
            raise ModelError(f"symbol {number}: constraint error above the allowance by {excess:.2f}")
        flags = int(sent < expected_beats) | (int(sent > expected_beats) << 1)
        jobs.append(f"0000{clip:04x}{map_index:02x}{sent:02x}{expected_beats:02x}{flags:02x}")
        for beat in range(sent):
            value = 0
            for lane in range(8):
                value |= int(indices[8 * beat + lane]) << (8 * lane)
            beats_lines.append(f"{int(beat == 0)}{value:016x}")
        total_beats += sent
        expected.extend(f"{int(word):08x}" for word in words)
        summary.append(symbol_summary(number, symbol, users, indices, sent, expected_beats,
                                      words, saturations, engine))

    entries = []
    for index in range(2):
        source = maps[index] if index < len(maps) else []
        padded = list(source) + [0] * (256 - len(source))
        entries.extend(f"{entry:08x}" for entry in padded[:256])
    table = [f"{int(re_part) & 0xFFFF:04x}{int(im_part) & 0xFFFF:04x}" for re_part, im_part in TWIDDLE_TABLE]

    write_lines(folder / "twiddle.hex", header, table)
    write_lines(folder / "maps.hex", header, entries)
    write_lines(folder / "jobs.hex", header, jobs)
    write_lines(folder / "beats.hex", header, beats_lines)
    write_lines(folder / "expected.hex", header, expected)
    write_lines(folder / "counts.hex", header, [f"{len(symbols):08x}", f"{total_beats:08x}", f"{len(maps):08x}"])
    write_lines(folder / "clipped.hex", header, ["".join(f"{count:04x}" for count in counts) for counts in clipped])
    info = [header, "", description.get("description", ""), "",
            f"SAMPLE_WIDTH {engine.sample_width}, {len(symbols)} symbols, {total_beats} beats, {len(maps)} maps", ""]
    for index, entries_of_map in enumerate(maps):
        users, refusal = check_map(entries_of_map)
        if refusal:
            info.append(f"map {index}: refused by the swap check, REFUSAL {refusal:#x}")
            continue
        timing = schedule(entries_of_map)
        info.append(f"map {index}: {len(users)} users, {sum(u.rbs for u in users)} RBs, "
                    f"B = {beats_per_symbol(users)} beats")
        info.append(f"  cycle estimate {timing.cycle_estimate()} (pass read cycles plus {DRAIN_CYCLES} per pass), "
                    f"{len(timing.logs)} passes, {sum(log.splits for log in timing.logs)} split read pairs, "
                    f"{sum(log.bubbles for log in timing.logs)} write-port bubbles")
        info.append("  user  rb0  RBs  M     K  plan          mod  evm  power  U     E_u")
        for user in users:
            user.sample_width = engine.sample_width
            info.append(f"  {user.number:4d}  {user.rb0:3d}  {user.rbs:3d}  {user.size:4d}  {user.stages}  "
                        f"{'-'.join(map(str, user.entry.plan)):12s}  {user.modulation:3d}  {user.evm:3d}  "
                        f"{user.power:5d}  {user.unit:4d}  {user.allowance:5d}")
    info.append("")
    info.extend(summary)
    if clipped:
        info.append("")
        info.append("Samples limited in the clip pass of each iteration, and CLIPPED after the symbol alone:")
        for number, counts in enumerate(clipped):
            info.append(f"symbol {number}: {', '.join(str(count) for count in counts)}, "
                        f"CLIPPED {'set' if any(counts) else 'clear'}")
    if description.get("notes"):
        info.append("")
        info.extend(description["notes"])
    write_lines(folder / "info.txt", None, info, plain=True)


def symbol_figures(users, indices, sent, expected_beats, words, sample_width):
    """PAPR before and after, and EVM per user against the ideal symbols, all at the engine's scale."""
    for user in users:
        user.sample_width = sample_width
    samples = port_samples(words) / 2 ** (16 - sample_width)
    output = samples[:, 0] + 1j * samples[:, 1]
    ideal = ideal_symbols(users, indices, min(sent, expected_beats))
    reference = reference_signal(users, ideal)
    recovered = received_symbols(users, output)
    evm = [100 * np.sqrt(np.mean(np.abs(r - s) ** 2) / max(np.mean(np.abs(s) ** 2), 1e-9))
           for r, s in zip(recovered, ideal)]
    return papr_db(reference), papr_db(output), evm


def symbol_summary(number, symbol, users, indices, sent, expected_beats, words, saturations, engine):
    papr_in, papr_out, evm = symbol_figures(users, indices, sent, expected_beats, words, engine.sample_width)
    kind = "short" if sent < expected_beats else "long" if sent > expected_beats else "normal"
    return (f"symbol {number}: map {symbol['map']}, clip {symbol['clip']}, seed {symbol['seed']}, "
            f"{sent} beats of {expected_beats} ({kind}), saturation events {saturations}, "
            f"samples limited per clip pass {', '.join(str(count) for count in engine.clip_counts)}, "
            f"PAPR {papr_in:.2f} dB before and {papr_out:.2f} dB after, "
            f"EVM per user {', '.join(f'{value:.2f}' for value in evm)} %")


def write_lines(path, header, lines, plain=False):
    text = list(lines) if plain else [header] + list(lines)
    Path(path).write_text("\n".join(text) + "\n")


# Case definitions

def packed_users(sizes, settings=None):
    """Contiguous users from RB 0; settings gives (mod, evm, power) per user."""
    users = []
    rb0 = 0
    for number, rbs in enumerate(sizes):
        modulation, evm, power = settings[number] if settings else (number % 4, 24, 128)
        users.append({"rb0": rb0, "rbs": rbs, "user": number, "mod": modulation, "evm": evm, "power": power})
        rb0 += rbs
    return users


def workload_users():
    settings = [((3, 2, 1, 0)[number % 4], 16 + (24 * number) // 15, 128) for number in range(16)]
    return packed_users([8] * 16, settings)


def corner_users():
    sizes = [1, 54, 2, 25, 3, 27, 5, 12, 4]
    settings = [(0, 0, 128), (3, 20, 100), (1, 255, 200), (2, 40, 128), (0, 8, 60),
                (1, 0, 128), (3, 64, 255), (2, 32, 128), (1, 16, 90)]
    users = packed_users(sizes, settings)
    for number, user in enumerate(users):
        user["user"] = (7 * number) % 16
    return users


def first_ifft_rms(entries, seeds, sample_width=None):
    """RMS magnitude of the first IFFT output over the given symbols, at the engine's width."""
    users, _ = check_map(entries)
    powers = []
    for seed in seeds:
        engine = CfrEngine(sample_width)
        engine.process_symbol(entries, symbol_indices(seed, beats_per_symbol(users)), NO_CLIP)
        powers.append(engine.clip_powers[0].astype(np.float64))
    return float(np.sqrt(np.mean(np.concatenate(powers))))


def operating_threshold(entries, seeds, sample_width=None, level_db=OPERATING_LEVEL_DB):
    """Threshold that the radio programs: level_db above the RMS of the first IFFT output."""
    return int(round(first_ifft_rms(entries, seeds, sample_width) * 10 ** (level_db / 20)))


def clip_for_share(entries, seed, fraction, sample_width=None):
    """Threshold that about the given fraction of the first clip pass's samples exceed, at the engine's width."""
    users, _ = check_map(entries)
    engine = CfrEngine(sample_width)
    engine.process_symbol(entries, symbol_indices(seed, beats_per_symbol(users)), NO_CLIP)
    return int(round(np.quantile(np.sqrt(engine.clip_powers[0].astype(np.float64)), 1 - fraction)))


def search_worst():
    """Allocations ranked by cycle estimate, from the best 16-user and few-user candidates."""
    sizes = [entry.rbs for entry in SIZE_TABLE]
    fixed = cycle_estimate(encode_map(packed_users([1])))
    cost = {rbs: cycle_estimate(encode_map(packed_users([rbs]))) - fixed for rbs in sizes}
    candidates = []
    for users_limit in (16, 4):
        table = {(0, 0): (0, ())}
        for _ in range(users_limit):
            grown = dict(table)
            for (count, total), (value, chosen) in table.items():
                for rbs in sizes:
                    if total + rbs > RESOURCE_BLOCKS or (chosen and rbs > chosen[-1]):
                        continue
                    key = (count + 1, total + rbs)
                    candidate = (value + cost[rbs], chosen + (rbs,))
                    if key not in grown or candidate[0] > grown[key][0]:
                        grown[key] = candidate
            table = grown
        if users_limit == 16:
            found = [item for (count, _), item in table.items() if count == 16]
        else:
            found = [item for (count, _), item in table.items() if 1 <= count <= users_limit]
        found.sort(reverse=True)
        candidates.extend(chosen for _, chosen in found[:6])

    rng = np.random.default_rng(2048)
    results = []
    for chosen in candidates:
        orders = [list(chosen), list(chosen)[::-1]] + [[int(v) for v in rng.permutation(chosen)] for _ in range(6)]
        for order in orders:
            allocation = packed_users(order)
            results.append((cycle_estimate(encode_map(allocation)), allocation))
    results.sort(key=lambda item: item[0], reverse=True)
    return results


def case_definitions(sample_width=None):
    cases = {}

    workload = workload_users()
    workload_map = encode_map(workload)
    clip = operating_threshold(workload_map, [11, 12, 13], sample_width)
    cases["workload"] = {
        "description": "Sixteen users of 8 RBs with mixed modulations, back-to-back symbols.",
        "maps": [workload],
        "symbols": [{"map": 0, "clip": clip, "seed": seed, "beats": None} for seed in (11, 12, 13)]}

    single = [{"rb0": 2, "rbs": 128, "user": 5, "mod": 3, "evm": 24, "power": 128}]
    clip = operating_threshold(encode_map(single), [21, 22], sample_width)
    cases["single128"] = {
        "description": "One user of 128 RBs at RB 2 with 256QAM.",
        "maps": [single],
        "symbols": [{"map": 0, "clip": clip, "seed": seed, "beats": None} for seed in (21, 22)]}

    corners = corner_users()
    clip = operating_threshold(encode_map(corners), [31, 32], sample_width)
    cases["corners"] = {
        "description": "Nine users of 1, 54, 2, 25, 3, 27, 5, 12 and 4 RBs filling all 133 RBs: "
                       "odd and even pass counts, radix-5 sizes, one RB, EVM allowances 0 and 255, "
                       "power 60 to 255.",
        "maps": [corners],
        "symbols": [{"map": 0, "clip": clip, "seed": seed, "beats": None} for seed in (31, 32)]}

    ranking = search_worst()
    cycles, allocation = ranking[0]
    worst_map = encode_map(allocation)
    clip = operating_threshold(worst_map, [41], sample_width)
    sizes = ", ".join(str(user["rbs"]) for user in allocation)
    cases["worst"] = {
        "description": f"The allocation with the largest cycle estimate found, {cycles} cycles: "
                       f"{len(allocation)} users of {sizes} RBs.",
        "notes": [
            "Search: every size's cost was taken as the cycle estimate of that size alone minus that of one RB.",
            "A knapsack over those costs gave the six best multisets of exactly 16 users and of one to four",
            "users (at most 133 RBs). Each multiset was then scheduled in ascending, descending and six random",
            "orders, and the full pass schedule (bubbles and split reads included) ranked them.",
            "Best 16-user allocation: " + next(
                f"{item[0]} cycles with {'-'.join(str(user['rbs']) for user in item[1])}"
                for item in ranking if len(item[1]) == 16) + "."],
        "maps": [allocation],
        "symbols": [{"map": 0, "clip": clip, "seed": 41, "beats": None}]}

    swap_second = [{"rb0": 3, "rbs": 25, "user": 2, "mod": 1, "evm": 30, "power": 128},
                   {"rb0": 40, "rbs": 45, "user": 9, "mod": 2, "evm": 20, "power": 140},
                   {"rb0": 85, "rbs": 27, "user": 4, "mod": 0, "evm": 50, "power": 110},
                   {"rb0": 112, "rbs": 20, "user": 15, "mod": 3, "evm": 12, "power": 128}]
    clip = operating_threshold(workload_map, [51, 52], sample_width)
    cases["swap"] = {
        "description": "Map 0 (16 users of 8 RBs, 128 RBs) for symbols 0 and 1, then map 1 "
                       "(four users, 117 RBs with gaps, last beat half used) for symbols 2 and 3.",
        "maps": [workload, swap_second],
        "symbols": [{"map": 0, "clip": clip, "seed": 51, "beats": None},
                    {"map": 0, "clip": clip, "seed": 52, "beats": None},
                    {"map": 1, "clip": clip, "seed": 53, "beats": None},
                    {"map": 1, "clip": clip, "seed": 54, "beats": None}]}

    framing_users = [{"rb0": 0, "rbs": 45, "user": 0, "mod": 2, "evm": 24, "power": 128},
                     {"rb0": 45, "rbs": 50, "user": 1, "mod": 1, "evm": 24, "power": 128},
                     {"rb0": 95, "rbs": 36, "user": 2, "mod": 3, "evm": 24, "power": 128}]
    framing_map = encode_map(framing_users)
    full = beats_per_symbol(check_map(framing_map)[0])
    clip = operating_threshold(framing_map, [61], sample_width)
    cases["framing"] = {
        "description": f"Three users, B = {full} beats: a normal symbol, a short one "
                       f"({full - 57} beats), a long one ({full + 3} beats) and a normal one.",
        "notes": ["The short symbol's missing indices read as zero, so the third user's symbols are all one",
                  "corner point and its DFT saturates at DC: that symbol's saturation events are expected."],
        "maps": [framing_users],
        "symbols": [{"map": 0, "clip": clip, "seed": 61, "beats": None},
                    {"map": 0, "clip": clip, "seed": 62, "beats": full - 57},
                    {"map": 0, "clip": clip, "seed": 63, "beats": full + 3},
                    {"map": 0, "clip": clip, "seed": 64, "beats": None}]}

    threshold_users = [{"rb0": 5, "rbs": 60, "user": 3, "mod": 1, "evm": 28, "power": 128},
                       {"rb0": 65, "rbs": 64, "user": 7, "mod": 0, "evm": 36, "power": 128}]
    threshold_map = encode_map(threshold_users)
    heavy = clip_for_share(threshold_map, 71, 0.10, sample_width)
    light = clip_for_share(threshold_map, 72, 0.01, sample_width)
    cases["threshold"] = {
        "description": "Three thresholds on one map: 0xFFFF (no clipping), about 10% clipped, 0xFFFF again, "
                       "and about 1% clipped.",
        "notes": ["clipped.hex holds the samples limited in the clip pass of iteration 1 (bits 31:16) and 2 (15:0).",
                  "A symbol with any such sample sets CLIPPED in the metal revision."],
        "maps": [threshold_users],
        "symbols": [{"map": 0, "clip": NO_CLIP, "seed": 73, "beats": None},
                    {"map": 0, "clip": heavy, "seed": 71, "beats": None},
                    {"map": 0, "clip": NO_CLIP, "seed": 74, "beats": None},
                    {"map": 0, "clip": light, "seed": 72, "beats": None}]}

    operating = (f" Threshold at the operating point, {OPERATING_LEVEL_DB} dB above the RMS of the first IFFT "
                 f"output of the case's own symbols.")
    for name, case in cases.items():
        if name != "threshold":
            case["description"] += operating
    return cases


def write_cases(sample_width=None, names=None):
    definitions = case_definitions(sample_width)
    unknown = sorted(set(names or []) - set(definitions))
    if unknown:
        raise ModelError(f"no case definition named {', '.join(unknown)}")
    for name, description in definitions.items():
        if names and name not in names:
            continue
        folder = CASES_DIR / name
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "case.json").write_text(json.dumps(description, indent=2) + "\n")
    done = []
    for path in sorted(CASES_DIR.glob("*/case.json")):
        if is_unit_case(path.parent) or (names and path.parent.name not in names):
            continue
        generate_case(path.parent, sample_width)
        done.append(path.parent.name)
    return done


# Checks against the RTL package

def parse_package_sizes(text):
    pattern = re.compile(r"6'd(\d+)\s*:\s*return\s*'\{(.*?)\};")
    entries = {}
    for code, body in pattern.findall(text):
        fields = re.findall(r"(\w+)\s*:\s*\d+'([dbh])(\w+)", body)
        entries[int(code)] = {name: int(value, {"d": 10, "h": 16, "b": 2}[base]) for name, base, value in fields}
    codes = {}
    for rbs, code in re.findall(r"8'd(\d+)\s*:\s*return\s*6'd(\d+)\s*;", text):
        codes[int(rbs)] = int(code)
    return entries, codes


def check_package(path):
    text = Path(path).read_text()
    entries, codes = parse_package_sizes(text)
    problems = []
    if len(entries) != len(SIZE_TABLE):
        problems.append(f"{len(entries)} size entries in the package, {len(SIZE_TABLE)} in the model")
    names = {"rb_count": "rbs", "fives": "fives", "threes": "threes", "fours": "fours",
             "last_radix2": "last_radix2", "stages": "stages", "shift": "shift",
             "reciprocal": "reciprocal", "level": "level", "gain": "gain"}
    for code, expected in enumerate(SIZE_TABLE):
        found = entries.get(code)
        if found is None:
            problems.append(f"size code {code} missing")
            continue
        for field_name, attribute in names.items():
            if found.get(field_name) != getattr(expected, attribute):
                problems.append(f"size code {code} ({expected.rbs} RBs): {field_name} is "
                                f"{found.get(field_name)}, model {getattr(expected, attribute)}")
    wanted = {entry.rbs: code for code, entry in enumerate(SIZE_TABLE)}
    if codes != wanted:
        problems.append("size_code_of differs from the model's size order")
    return problems


# Bank check over sizes and allocation corners

def corner_allocations():
    corners = {}
    for entry in SIZE_TABLE:
        rbs = entry.rbs
        corners[f"{rbs} RBs at RB 0"] = [{"rb0": 0, "rbs": rbs, "user": 0, "mod": 0, "evm": 8, "power": 128}]
        corners[f"{rbs} RBs at the top"] = [{"rb0": RESOURCE_BLOCKS - rbs, "rbs": rbs, "user": 1, "mod": 3,
                                              "evm": 8, "power": 128}]
        if rbs <= 128 - 72:
            filler = [{"rb0": 0, "rbs": 72, "user": 2, "mod": 1, "evm": 8, "power": 128},
                      {"rb0": 72, "rbs": rbs, "user": 3, "mod": 2, "evm": 8, "power": 128}]
            corners[f"{rbs} RBs after 72 RBs"] = filler

    packed = packed_users
    corners["16 users of 8 RBs"] = packed([8] * 16)
    corners["1, 2 and 54 RBs, 16 users"] = packed([54, 54] + [1, 2] * 7 + [1])[:16]
    corners["radix-5 users"] = packed([25, 50, 5, 10, 15, 20])
    corners["odd and even K"] = packed([1, 54, 2, 25, 3, 27, 5, 12, 4])
    corners["128 and 5 RBs"] = packed([128, 5])
    corners["5 and 128 RBs"] = packed([5, 128])
    corners["sixteen mixed, 133 RBs"] = packed([1, 2, 3, 4, 5, 6, 8, 9, 10, 12, 15, 16, 18, 20, 3, 1])
    corners["81 and 50 RBs"] = packed([81, 50])
    for path in sorted(CASES_DIR.glob("*/case.json")):
        if is_unit_case(path.parent):
            continue
        _, maps = load_case(path.parent)
        for index, entries in enumerate(maps):
            if not check_map(entries)[1]:
                corners[f"case {path.parent.name}, map {index}"] = entries
    return corners


def bank_check(allocations=None, verbose=True):
    allocations = corner_allocations() if allocations is None else allocations
    totals = {"allocations": 0, "passes": 0, "cycles": 0, "reads": 0, "writes": 0, "splits": 0, "bubbles": 0}
    problems = []
    for name, users in allocations.items():
        try:
            entries = encode_map(users) if isinstance(users[0], dict) else users
            engine = schedule(entries)
        except ModelError as error:
            problems.append(f"{name}: {error}")
            continue
        totals["allocations"] += 1
        for log in engine.logs:
            totals["passes"] += 1
            totals["cycles"] += log.cycles
            totals["reads"] += sum(len(event[1]) for event in log.reads)
            totals["writes"] += sum(len(event[1]) for event in log.writes)
            totals["splits"] += log.splits
            totals["bubbles"] += log.bubbles
            problems.extend(f"{name}: {problem}" for problem in check_pass(log))
    if verbose:
        print(f"bank check: {totals['allocations']} allocations, {totals['passes']} passes, "
              f"{totals['cycles']} read cycles, {totals['reads']} word reads, {totals['writes']} word writes")
        print(f"  split read pairs (map and constraint): {totals['splits']}, "
              f"write-port bubbles after radix-5 segments: {totals['bubbles']}")
        print(f"  conflicts: {len(problems)}")
        for problem in problems[:20]:
            print(f"  {problem}")
    return problems, totals


# Report (fixed-point EVM, PAPR, constraint allowance, cycle estimates)

def report(symbols_per_case=3):
    allocations = {
        "16 users of 8 RBs": workload_users(),
        "one user of 128 RBs": [{"rb0": 2, "rbs": 128, "user": 0, "mod": 3, "evm": 24, "power": 128}],
        "nine corner users": corner_users(),
    }
    misses = []
    print("Fixed-point EVM and PAPR (model estimates; PAPR is the peak of each symbol, averaged)")
    print(f"{'allocation':22s} {'SW':>3s} {'power':>6s} {'sat':>6s} {'EVM, no clip':>13s} {'EVM, CFR':>9s} "
          f"{'PAPR in':>8s} {'PAPR out':>9s}  R11")
    for name, users in allocations.items():
        for sample_width, divisor in ((16, 1), (15, 1), (14, 1)):
            scaled = [dict(user, power=max(1, user["power"] // divisor)) for user in users]
            entries = encode_map(scaled)
            decoded, _ = check_map(entries)
            received = beats_per_symbol(decoded)
            saturations = 0
            evm_plain, evm_cfr, papr_in, papr_out = [], [], [], []
            excess = -math.inf
            for seed in range(symbols_per_case):
                indices = symbol_indices(1000 + seed, received)
                ideal = ideal_symbols(decoded, indices, received)
                reference = reference_signal(decoded, ideal)
                threshold = min(NO_CLIP, operating_threshold(entries, [1000 + seed], sample_width))
                for clip, results in ((NO_CLIP, evm_plain), (threshold, evm_cfr)):
                    engine = CfrEngine(sample_width)
                    samples = port_samples(engine.process_symbol(entries, indices, clip))
                    output = samples[:, 0] + 1j * samples[:, 1]
                    recovered = received_symbols(decoded, output)
                    error = sum(np.sum(np.abs(r - s) ** 2) for r, s in zip(recovered, ideal))
                    signal = sum(np.sum(np.abs(s) ** 2) for s in ideal)
                    results.append(100 * np.sqrt(error / signal))
                    saturations += engine.saturations
                    excess = max(excess, constraint_excess(engine))
                    if clip == threshold:
                        papr_in.append(papr_db(reference))
                        papr_out.append(papr_db(output))
            verdict = "within E_u" if excess <= 0 else f"above E_u by {excess:.0f}"
            if excess > 0:
                misses.append(f"{name}, SAMPLE_WIDTH {sample_width}, power / {divisor}: "
                              f"constraint error above E_u by {excess:.1f}")
            print(f"{name:22s} {sample_width:3d} {'spec' if divisor == 1 else '/' + str(divisor):>6s} "
                  f"{saturations:6d} {np.mean(evm_plain):12.3f}% {np.mean(evm_cfr):8.3f}% "
                  f"{np.mean(papr_in):8.2f} {np.mean(papr_out):9.2f}  {verdict}")
    print("EVM, no clip: threshold 0xFFFF, so the error is that of the fixed-point path alone.")
    print(f"EVM, CFR: threshold {OPERATING_LEVEL_DB} dB above the RMS of the symbol's first IFFT output, "
          "at that sample width; PAPR in is the ideal signal's.")
    print("Below 16 bits the unit step and the clip threshold scale with the sample width.")
    print()
    print(f"Generated cases at SAMPLE_WIDTH {package_sample_width()}, as their records give them")
    with tempfile.TemporaryDirectory() as scratch:
        for path in sorted(CASES_DIR.glob("*/case.json")):
            if is_unit_case(path.parent):
                continue
            copy = Path(scratch) / path.parent.name
            copy.mkdir()
            shutil.copy(path, copy / "case.json")
            generate_case(copy)
            print(f"  {path.parent.name}")
            for line in (copy / "info.txt").read_text().splitlines():
                if re.match(r"symbol \d+: map", line):
                    print(f"    {line}")
    print()
    print(f"Cycle estimates (pass read cycles plus {DRAIN_CYCLES} cycles of drain per pass; estimates)")
    for path in sorted(CASES_DIR.glob("*/case.json")):
        if is_unit_case(path.parent):
            continue
        _, maps = load_case(path.parent)
        for index, entries in enumerate(maps):
            engine = schedule(entries)
            print(f"  {path.parent.name:10s} map {index}: {engine.cycle_estimate():6d} cycles, "
                  f"{len(engine.logs)} passes, {sum(log.splits for log in engine.logs)} split read pairs, "
                  f"{sum(log.bubbles for log in engine.logs)} write-port bubbles")
    for miss in misses:
        print(f"MISS {miss}")
    return misses


# Command line

def main(argv=None):
    parser = argparse.ArgumentParser(description="Ittiri-CFR reference model")
    parser.add_argument("--sample-width", type=int, default=None)
    commands = parser.add_subparsers(dest="command", required=True)
    case = commands.add_parser("case")
    case.add_argument("folder")
    cases = commands.add_parser("cases")
    cases.add_argument("names", nargs="*", help="defined cases to write, all cases when none is given")
    package = commands.add_parser("check-pkg")
    package.add_argument("path")
    commands.add_parser("banks")
    commands.add_parser("report")
    commands.add_parser("table")
    arguments = parser.parse_args(argv)

    if arguments.command == "case":
        generate_case(arguments.folder, arguments.sample_width)
        print(f"wrote {arguments.folder}")
        return 0
    if arguments.command == "cases":
        done = write_cases(arguments.sample_width, arguments.names)
        print(f"wrote {len(done)} cases: {', '.join(done)}")
        return 0
    if arguments.command == "check-pkg":
        problems = check_package(arguments.path)
        for problem in problems:
            print(problem)
        print("size table matches" if not problems else f"FAIL {len(problems)} differences")
        return 1 if problems else 0
    if arguments.command == "banks":
        problems, _ = bank_check()
        print("PASS" if not problems else "FAIL")
        return 1 if problems else 0
    if arguments.command == "report":
        return 1 if report() else 0
    if arguments.command == "table":
        for entry in SIZE_TABLE:
            print(entry)
        return 0
    return 2


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ModelError as error:
        print(f"FAIL {error}", file=sys.stderr)
        sys.exit(1)
