#!/usr/bin/env python3
"""Proofs that surviving mutants change no output of the block."""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
WORK = ROOT / "build" / "proofs"


def read_rtl(name):
    return (ROOT / "rtl" / name).read_text()


def sample_width():
    match = re.search(r"parameter\s+int\s+SAMPLE_WIDTH\s*=\s*(\d+)\s*;", read_rtl("cfr_pkg.sv"))
    if not match:
        sys.exit("no SAMPLE_WIDTH in the package")
    return int(match.group(1))


def rsqrt_table():
    entries = re.findall(r"8'd(\d+):\s*value\s*=\s*18'd(\d+);", read_rtl("cfr_rsqrt_table.sv"))
    table = {int(index): int(value) for index, value in entries}
    if sorted(table) != list(range(192)):
        sys.exit(f"reciprocal square root table has {len(table)} entries, expected 0 to 191")
    return table


def size_levels():
    levels = [int(value) for value in re.findall(r"level:\s*18'd(\d+)", read_rtl("cfr_pkg.sv"))]
    if len(levels) != 38:
        sys.exit(f"size table has {len(levels)} levels, expected 38")
    return levels


def qam_scales():
    scales = [int(value) for value in re.findall(r"qam_scale\s*=\s*12'd(\d+);", read_rtl("cfr_segment_setup.sv"))]
    if len(scales) != 4:
        sys.exit(f"found {len(scales)} QAM scales, expected 4")
    return scales


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Twiddle multiply, stage 2

def stage_two(partial, shift, product_bits):
    half = 1 << (13 + shift)
    product = signed(partial + half, product_bits)
    return product >> 14


def prove_rounding(bit, width):
    product_bits = width + 3 + 17
    mask = ~(1 << bit)

    # The output keeps product bits 14 and up, and the rounding half has no bit below 13, so
    # the low 14 bits of the partial sum act only through their carry into bit 14.
    carry_faults = 0
    for shift in range(4):
        half_low = (1 << (13 + shift)) & 0x3FFF
        for low in range(1 << 14):
            if ((low + half_low) >> 14) != (((low & mask) + half_low) >> 14):
                carry_faults += 1
    print(f"rounding: {carry_faults} of {4 << 14} low parts and shifts change the carry into bit 14")

    # The same over whole partial sums, high parts at both ends of the range and between
    rng = np.random.default_rng(1)
    high_bits = product_bits - 14
    highs = {0, 1, 2, (1 << high_bits) - 1, (1 << high_bits) - 2, 1 << (high_bits - 1), (1 << (high_bits - 1)) - 1}
    highs.update(int(h) for h in rng.integers(0, 1 << high_bits, size=57))
    value_faults = 0
    for high in sorted(highs):
        for shift in range(4):
            for low in range(1 << 14):
                partial = (high << 14) | low
                if stage_two(partial, shift, product_bits) != stage_two(partial & mask, shift, product_bits):
                    value_faults += 1
    cases = len(highs) * 4 << 14
    print(f"rounding: {value_faults} of {cases} whole partial sums change the rounded product")
    rtl_equal = prove_rounding_rtl(bit, product_bits)
    return carry_faults == 0 and value_faults == 0 and rtl_equal


# The sum is the $add that takes lane 3's low imaginary byte product, and the product itself
# is left out of the matching because its low bits do differ.
ROUNDING_SCRIPT = """read_slang rtl/cfr_pkg.sv rtl/cfr_twiddle_multiply.sv --top cfr_twiddle_multiply
proc
opt_clean
copy cfr_twiddle_multiply mutated
cd mutated
select -set sum_add w:g_lane[3].low_im_1 %co1:+[A,B] t:$add %i
select -assert-count 1 @sum_add
select -set sum_wire @sum_add %co1:+[Y] w:* %i
rename -enumerate -pattern mutated_add% @sum_add
rename -enumerate -pattern mutated_sum% @sum_wire
add -wire stuck_sum {width}
connect -port mutated_add0 Y stuck_sum
{connections}
cd ..
equiv_make -blacklist {blacklist} cfr_twiddle_multiply mutated equiv
equiv_simple -seq 1
equiv_status -assert
"""


def prove_rounding_rtl(bit, product_bits):
    if shutil.which("yosys") is None:
        print("rounding: yosys not found, so the RTL was not compared")
        return False
    WORK.mkdir(parents=True, exist_ok=True)
    blacklist = WORK / "rounding_blacklist.txt"
    blacklist.write_text("g_lane[3].product_im\n")
    pieces = []
    if bit < product_bits - 1:
        pieces.append(f"connect -set mutated_sum0[{product_bits - 1}:{bit + 1}] stuck_sum[{product_bits - 1}:{bit + 1}]")
    pieces.append(f"connect -set mutated_sum0[{bit}] 1'b0")
    if bit > 0:
        pieces.append(f"connect -set mutated_sum0[{bit - 1}:0] stuck_sum[{bit - 1}:0]")
    script = WORK / f"rounding_bit{bit}.ys"
    script.write_text(ROUNDING_SCRIPT.format(width=product_bits, connections="\n".join(pieces), blacklist=blacklist))
    log = WORK / f"rounding_bit{bit}.log"
    run = subprocess.run(["yosys", "-q", "-l", str(log), str(script)], cwd=ROOT, capture_output=True, text=True)
    text = log.read_text() if log.exists() else ""
    proved = run.returncode == 0 and "Equivalence successfully proven!" in text
    status = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
    summary = f"{status.group(1)} proven, {status.group(2)} unproven" if status else "no status"
    print(f"rounding: RTL with bit {bit} of lane 3's sum stuck at 0 against the RTL: {summary}, "
          f"{'equal' if proved else 'not proved equal'} (log {log.relative_to(ROOT)})")
    return proved


# Magnitude limit

def pair_window(power):
    top_pair = 0
    for pair in range(20):
        if (power >> (2 * pair)) & 3:
            top_pair = pair
    window = ((power << 6) >> (2 * top_pair)) & 0xFF
    return top_pair, window


def clamped_gain(limit, power, table):
    top_pair, window = pair_window(power)
    index = (window - 64) & 0xFF
    gain = (limit * table.get(index, 0)) >> (top_pair + 1)
    return min(gain, 65535)


def scaled(value, gain):
    return signed((value * gain + 32768) >> 16, 20)


def prove_limit(bit, width):
    table = rsqrt_table()

    # A: in the band of powers that the mutant alone scales, the gain always clamps. Within a
    # block of powers that share the leading pair and the 8-bit window the gain is one value.
    low_gains = 0
    blocks = 0
    for limit in range(1 << 16):
        if not (limit >> bit) & 1:
            continue
        power = limit * (limit & ~(1 << bit)) + 1
        while power <= limit * limit:
            length = power.bit_length()
            step = 1 << (2 * ((length - 1) // 2) - 6) if length > 6 else 1
            blocks += 1
            if clamped_gain(limit, power, table) != 65535:
                low_gains += 1
                if low_gains <= 5:
                    print(f"limit: limit {limit}, power {power}: gain {clamped_gain(limit, power, table)}")
            power = (power // step + 1) * step
    print(f"limit: {low_gains} of {blocks} power blocks in the changed band give a gain below 65,535")

    # B: the rounding at gain 65,535 returns a rail unchanged exactly from -32,767 to 32,768
    values = np.arange(-(1 << 19), 1 << 19, dtype=np.int64)
    kept = ((values * 65535 + 32768) >> 16) == values
    kept_low = int(values[kept].min())
    kept_high = int(values[kept].max())
    contiguous = int(kept.sum()) == kept_high - kept_low + 1
    print(f"limit: gain 65,535 keeps rails {kept_low} to {kept_high}" + ("" if contiguous else ", with gaps"))

    # C: the largest rail that can reach the band. A rail is at most the square root of the
    # power, so at most the limit. Clip passes feed sign-extended samples, and constraint
    # passes the error against the allowance E = min((evm U + 32) >> 6, 65535).
    levels = np.array(size_levels(), dtype=np.int64)
    scales = np.array(qam_scales(), dtype=np.int64)
    settings = np.arange(256, dtype=np.int64)
    shift = 39 - width
    units = (settings[:, None, None] * levels[None, :, None] * scales[None, None, :] + (1 << (shift - 1))) >> shift
    allowances = np.minimum((settings[:, None, None, None] * units[None] + 32) >> 6, 65535)
    allowance_max = int(allowances.max())
    sample_max = 1 << (width - 1)
    rail_max = max(sample_max, allowance_max)
    print(f"limit: rails reach {sample_max} in clip passes and {allowance_max} in constraint passes "
          f"at sample width {width}")

    covered = contiguous and kept_low <= -rail_max and kept_high >= rail_max
    return low_gains == 0 and covered


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("proof", choices=["rounding", "limit", "all"],
                        help="rounding: a stuck bit of the twiddle multiply's partial product sum; "
                             "limit: a stuck bit at one operand of the magnitude limit's squared limit")
    parser.add_argument("--bit", type=int, help="mutated bit (12 for rounding, 11 for limit); 13 breaks rounding")
    parser.add_argument("--sample-width", type=int, help="sample width instead of the package's; 16 breaks limit")
    args = parser.parse_args()

    width = args.sample_width or sample_width()
    results = []
    if args.proof in ("rounding", "all"):
        results.append(("rounding", prove_rounding(12 if args.bit is None else args.bit, width)))
    if args.proof in ("limit", "all"):
        results.append(("limit", prove_limit(11 if args.bit is None else args.bit, width)))

    for name, held in results:
        print(f"{name}: {'PROVED' if held else 'FAILED'}")
    passed = sum(held for _, held in results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
