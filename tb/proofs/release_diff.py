#!/usr/bin/env python3
"""Checks that the RTL differs from an earlier release only where the unit proofs cover it.

Every file must equal the earlier release's, belong to a unit that was proved equal to the earlier
release's, or be the top, whose only changes may be added test enable connections to scan_en.
"""
import argparse
import difflib
import json
import pathlib
import re
import sys

TOP_LINE = re.compile(r"^\s*\.test_enable\s*\(scan_en\),\s*$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="folder holding the earlier release's design.json and rtl/")
    parser.add_argument("--proved", nargs="+", required=True, help="RTL files that the unit proofs cover")
    parser.add_argument("--top", default="rtl/ittiri_cfr.sv")
    parser.add_argument("--design", default="design.json")
    args = parser.parse_args()

    base = pathlib.Path(args.base)
    files = json.load(open(args.design))["files"]
    base_files = json.load(open(base / "design.json"))["files"]
    failures = []
    if sorted(files) != sorted(base_files):
        failures.append(f"the file lists differ: {sorted(set(files) ^ set(base_files))}")
    for name in files:
        current = pathlib.Path(name).read_text().splitlines()
        earlier_path = base / name
        if not earlier_path.exists():
            failures.append(f"{name}: not in the earlier release")
            continue
        earlier = earlier_path.read_text().splitlines()
        if current == earlier:
            print(f"{name}: unchanged")
        elif name in args.proved:
            print(f"{name}: changed, covered by a unit proof")
        elif name == args.top:
            changes = [line for line in difflib.ndiff(earlier, current) if line[:2] in ("+ ", "- ")]
            other = [line for line in changes if not (line.startswith("+ ") and TOP_LINE.match(line[2:]))]
            if other:
                failures.append(f"{name}: changes besides test enable connections: {other[:3]}")
            else:
                print(f"{name}: {len(changes)} test enable connections added, nothing else")
        else:
            failures.append(f"{name}: changed, and no unit proof covers it")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"the RTL differs from the earlier release only where the unit proofs cover it ({len(files)} files)")


if __name__ == "__main__":
    main()
