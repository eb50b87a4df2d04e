#!/usr/bin/env python3
"""Compares a revision's hand-off SPEF with its sign-off run's: the total capacitance against each
corner's SPEF, and the clk arrivals that clock_sinks.tcl read on each."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

# The hand-off's one SPEF serves every corner of the sign-off run
CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}

# Both files come from the same extractor, rules and layout, so they must agree. 0.001% of the total is
# under 1 fF on the block, and 0.1 ps is the clock report's resolution.
CAPACITANCE_TOLERANCE = 1e-5
ARRIVAL_TOLERANCE_PS = 0.1

PICOFARADS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "UF": 1e6}

REPORT_LINE = re.compile(r"^clk at (\w+): (\d+) registers, earliest (\S+), 1st permille \S+, mean (\S+), "
                         r"999th permille \S+, latest (\S+) ps, spread (\S+) ps$")


def read_spef(path):
    """Total capacitance in pF, the number of nets, and a digest of every line but the date"""
    scale = None
    total = 0.0
    nets = 0
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith(b"*DATE"):
                continue
            digest.update(line)
            if line.startswith(b"*D_NET"):
                fields = line.split()
                try:
                    total += float(fields[2]) * scale
                except (IndexError, TypeError, ValueError):
                    raise ValueError(f"{path}:{number}: unparsed net line, or no *C_UNIT before it")
                nets += 1
            elif line.startswith(b"*C_UNIT"):
                fields = line.decode().split()
                try:
                    scale = float(fields[1]) * PICOFARADS[fields[2].upper()]
                except (IndexError, KeyError, ValueError):
                    raise ValueError(f"{path}:{number}: unparsed capacitance unit")
    if not nets:
        raise ValueError(f"{path}: no net")
    return total, nets, digest.hexdigest()


def read_arrivals(path, corner):
    """Registers, earliest, mean and latest arrival and spread from the first line of a clock_sinks report"""
    with open(path) as stream:
        found = REPORT_LINE.match(stream.readline().rstrip("\n"))
    if not found or found.group(1) != corner:
        raise ValueError(f"{path}: no clk line for {corner} on the first line")
    return int(found.group(2)), *(float(value) for value in found.group(3, 4, 5, 6))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", required=True, help="name in the messages")
    parser.add_argument("--view-spef", required=True, type=Path, help="the hand-off SPEF")
    parser.add_argument("--signoff", required=True, type=Path, help="the sign-off run's folder")
    parser.add_argument("--view-sinks", required=True, type=Path, help="clock_sinks reports on the hand-off SPEF")
    parser.add_argument("--signoff-sinks", required=True, type=Path, help="clock_sinks reports on the sign-off's")
    args = parser.parse_args()

    failures = []

    def judge(passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {args.revision} {text}")
        if not passed:
            failures.append(text)

    # Every input first
    inputs = [args.view_spef]
    for corner, name in CORNERS.items():
        inputs += [args.signoff / "parasitics" / f"{corner}.spef", args.view_sinks / f"clock_sinks_{name}.rpt",
                   args.signoff_sinks / f"clock_sinks_{name}.rpt"]
    for path in inputs:
        if not path.is_file():
            judge(False, f"input: {path} is missing")
    if failures:
        sys.exit(f"{args.revision}: the comparison cannot run")

    try:
        view_total, view_nets, view_digest = read_spef(args.view_spef)
        for corner, name in CORNERS.items():
            total, nets, digest = read_spef(args.signoff / "parasitics" / f"{corner}.spef")
            difference = abs(view_total - total) / total if total else float("inf")
            same = "the files are equal but for the date" if digest == view_digest else "the files differ"
            judge(nets == view_nets and difference <= CAPACITANCE_TOLERANCE,
                  f"total capacitance at {corner}: {view_total:.6f} pF in {view_nets} nets on the hand-off SPEF and "
                  f"{total:.6f} pF in {nets} nets on the sign-off's, {100 * difference:.4f}% apart "
                  f"(limit {100 * CAPACITANCE_TOLERANCE:g}%), {same}")

            view = read_arrivals(args.view_sinks / f"clock_sinks_{name}.rpt", corner)
            signoff = read_arrivals(args.signoff_sinks / f"clock_sinks_{name}.rpt", corner)
            apart = max(abs(a - b) for a, b in zip(view[1:], signoff[1:]))
            registers = f"{view[0]} registers on each" if view[0] == signoff[0] else f"{view[0]} and {signoff[0]} registers"
            judge(view[0] == signoff[0] and apart <= ARRIVAL_TOLERANCE_PS + 1e-9,
                  f"clk at {corner}: spread {view[4]:.1f} ps on the hand-off SPEF and {signoff[4]:.1f} ps on the "
                  f"sign-off's, {registers}, earliest, mean and latest arrival and spread up to {apart:.1f} ps "
                  f"apart (limit {ARRIVAL_TOLERANCE_PS} ps)")
    except (OSError, ValueError) as error:
        judge(False, f"input: {error}")

    if failures:
        sys.exit(f"{args.revision}: {len(failures)} checks failed")
    print(f"{args.revision}: the hand-off SPEF matches the sign-off run's at {', '.join(CORNERS)}")


if __name__ == "__main__":
    main()
