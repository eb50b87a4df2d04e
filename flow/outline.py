#!/usr/bin/env python3
"""Core and die of the block, from the cell area at RTL freeze, on the site and row grid."""

import argparse
import math

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27


def outline(cell_area, utilization, aspect, margin):
    core_area = cell_area / utilization
    sites = round(math.sqrt(core_area * aspect) / SITE_WIDTH)
    width = sites * SITE_WIDTH
    rows = round(core_area / width / ROW_HEIGHT)
    height = rows * ROW_HEIGHT
    core = (margin, margin, margin + width, margin + height)
    die = (0.0, 0.0, width + 2 * margin, height + 2 * margin)
    return core, die


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("what", choices=["core", "die", "report"])
    parser.add_argument("--cell-area", type=float, required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--aspect", type=float, required=True)
    parser.add_argument("--margin", type=float, required=True)
    args = parser.parse_args()

    core, die = outline(args.cell_area, args.utilization, args.aspect, args.margin)
    if args.what == "core":
        print(" ".join("%.3f" % value for value in core))
    elif args.what == "die":
        print(" ".join("%.3f" % value for value in die))
    else:
        width, height = core[2] - core[0], core[3] - core[1]
        print("core %.3f x %.3f um (%d sites, %d rows), %.1f um2, %.2f%% utilization, aspect %.3f" % (
            width, height, round(width / SITE_WIDTH), round(height / ROW_HEIGHT), width * height,
            100 * args.cell_area / (width * height), width / height))
        print("die %.3f x %.3f um, %.1f um2" % (die[2], die[3], die[2] * die[3]))


if __name__ == "__main__":
    main()
