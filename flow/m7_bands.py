#!/usr/bin/env python3
"""Table of the M7 bands that the floorplan keeps for the top's buses, with their M7 tracks, from a DEF."""

import argparse
import re
import sys


def read_bands(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    track = re.search(r"TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER M7 ;", text)
    if not track:
        raise SystemExit("%s: no vertical M7 tracks" % path)
    start, count, step = (int(value) for value in track.groups())
    tracks = [start + index * step for index in range(count)]
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M)
    if not rows:
        raise SystemExit("%s: no rows" % path)
    core_west = min(int(x) for _, x, _, _, _ in rows)
    core_east = max(int(x) + int(count) * int(step) for _, x, _, count, step in rows)
    core_tracks = sum(1 for x in tracks if core_west <= x <= core_east)
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    bands = []
    for match in re.finditer(r"- LAYER M7 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages.group(1) if blockages else ""):
        west, south, east, north = (int(value) for value in match.groups())
        if south <= die[1] and north >= die[3]:
            bands.append((west, east, sum(1 for x in tracks if west <= x <= east)))
    return units, sorted(bands), core_tracks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()
    units, bands, core_tracks = read_bands(args.def_file)
    if not bands:
        print("%s: no full-height M7 band" % args.def_file)
        return 1
    print("====  ========  ========  =========  ======")
    print("Band  West, um  East, um  Width, um  Tracks")
    print("====  ========  ========  =========  ======")
    for index, (west, east, tracks) in enumerate(bands, 1):
        print("%-4d  %8.3f  %8.3f  %9.3f  %6d" % (index, west / units, east / units, (east - west) / units, tracks))
    width = sum(east - west for west, east, _ in bands) / units
    tracks = sum(count for _, _, count in bands)
    print("All   %8s  %8s  %9.3f  %6d" % ("", "", width, tracks))
    print("====  ========  ========  =========  ======")
    print()
    print("%d of the core's %d M7 tracks (%.1f%%) lie in the bands." % (tracks, core_tracks, 100.0 * tracks / core_tracks))
    return 0


if __name__ == "__main__":
    sys.exit(main())
