#!/usr/bin/env python3
"""Checks that the timing models of the corners are timed apart: the largest clock-to-output delay must
fall from SS to TT to FF. A model written with several corners loaded takes the slow corner's."""

import argparse
import re
import sys


def largest_clock_to_output(path):
    text = open(path).read()
    delays = []
    for arc in re.finditer(r"timing_type\s*:\s*rising_edge\s*;(.*?)\n\s{6}\}", text, re.S):
        for table in re.finditer(r"cell_(?:rise|fall)\s*\(\w+\)\s*\{.*?values\s*\((.*?)\)\s*;", arc.group(1), re.S):
            delays += [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", table.group(1))]
    if not delays:
        sys.exit(f"{path}: no clock-to-output arc")
    return max(delays)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("models", nargs="+", metavar="CORNER=LIB", help="slowest corner first")
    args = parser.parse_args()

    figures = []
    for model in args.models:
        corner, path = model.split("=", 1)
        figures.append((corner, largest_clock_to_output(path)))
        print(f"{corner}: largest clock-to-output {figures[-1][1]:.1f} ps")
    for (slow, slow_delay), (fast, fast_delay) in zip(figures, figures[1:]):
        if fast_delay >= slow_delay:
            sys.exit(f"the {fast} model's clock-to-output ({fast_delay:.1f} ps) is not below the {slow} model's "
                     f"({slow_delay:.1f} ps): were the corners written in one session?")


if __name__ == "__main__":
    main()
