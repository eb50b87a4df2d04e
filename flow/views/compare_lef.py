#!/usr/bin/env python3
"""Compares two revisions' abstracts as the top sees them: footprint, pins and the M7 bands of their layouts."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from m7_bands import read_bands  # noqa: E402


def read_lef(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if not size:
        raise SystemExit("%s: no SIZE" % path)
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\n", text, re.S | re.M):
        name, body = match.groups()
        direction = re.search(r"DIRECTION (\S+) ;", body)
        use = re.search(r"USE (\S+) ;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None, tuple(sorted(shapes)))
    if not pins:
        raise SystemExit("%s: no pins" % path)
    return (float(size.group(1)), float(size.group(2))), pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs=2, required=True, metavar=("REFERENCE", "OTHER"))
    parser.add_argument("--def", dest="defs", nargs=2, required=True, metavar=("REFERENCE", "OTHER"),
                        help="the floorplan DEFs, whose M7 blockages give the bands")
    args = parser.parse_args()

    failed = 0

    def verdict(ok, what):
        nonlocal failed
        print("%s %s" % ("PASS" if ok else "FAIL", what))
        failed += not ok

    (size_a, pins_a), (size_b, pins_b) = (read_lef(path) for path in args.lef)
    verdict(size_a == size_b, "footprint: %.3f x %.3f um against %.3f x %.3f um" % (*size_b, *size_a))

    missing = sorted(set(pins_a) - set(pins_b))
    extra = sorted(set(pins_b) - set(pins_a))
    moved = sorted(name for name in set(pins_a) & set(pins_b) if pins_a[name] != pins_b[name])
    verdict(not (missing or extra or moved), "pins: %d of %d equal in direction, use, layer and shape%s" % (
        len(pins_a) - len(missing) - len(moved), len(pins_a),
        "".join("; %d %s, such as %s" % (len(names), kind, names[0])
                for kind, names in (("missing", missing), ("extra", extra), ("differ", moved)) if names)))

    (units_a, bands_a, tracks_a), (units_b, bands_b, tracks_b) = (read_bands(path) for path in args.defs)
    if not bands_a:
        verdict(False, "M7 bands: the reference layout has none")
    else:
        kept = sum(count for _, _, count in bands_a)
        verdict(bands_a == bands_b and units_a == units_b,
                "M7 bands: %d against %d bands, %d of %d tracks in the reference" % (len(bands_b), len(bands_a), kept, tracks_a))

    print("all checks passed" if not failed else "%d checks failed" % failed)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
