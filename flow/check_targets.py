#!/usr/bin/env python3
"""Targets of the specification that the sign-off command does not measure, on a DEF."""

import argparse
import re
import sys
from pathlib import Path

SLVT_SHARE_LIMIT = 0.28
PLANNED_CELLS = 50000
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP|FILL)")


def components(def_path):
    """Master name of every component in the DEF's COMPONENTS section."""
    masters = []
    inside = False
    for line in Path(def_path).read_text().splitlines():
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside and line.lstrip().startswith("- "):
            fields = line.split()
            masters.append(fields[2])
    if not inside:
        raise SystemExit(f"{def_path}: no COMPONENTS section")
    return masters


def flavour(master):
    match = re.search(r"_ASAP7_75t_(SL|R|L)$", master)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    masters = components(arguments.def_file)
    cells = [m for m in masters if flavour(m) and not PHYSICAL_ONLY.match(m)]
    if not cells:
        raise SystemExit("no standard cells found")
    counts = {name: sum(1 for m in cells if flavour(m) == name) for name in ("R", "L", "SL")}
    share = counts["SL"] / len(cells)
    failures = 0

    # SLVT share, set by the radio's leakage budget
    verdict = "PASS" if share <= SLVT_SHARE_LIMIT else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict} SLVT share: {counts['SL']} of {len(cells)} cells, {100 * share:.1f}% "
          f"(limit {100 * SLVT_SHARE_LIMIT:.0f}%); RVT {counts['R']}, LVT {counts['L']}")

    # Cell count against the plan, reported as a figure
    print(f"NOTE cells: {len(cells)} standard cells without taps and fill, "
          f"{len(cells) / PLANNED_CELLS:.2f} times the planned {PLANNED_CELLS}")

    print("all checks passed" if failures == 0 else f"{failures} checks failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
