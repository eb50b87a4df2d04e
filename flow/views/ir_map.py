#!/usr/bin/env python3
"""Map and summary of a supply net's static IR drop, from the voltage of every cell's supply pin."""

import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

# Colours from no drop to the worst drop of the net
RAMP = [(40, 40, 160), (0, 160, 220), (40, 190, 80), (240, 220, 40), (230, 40, 30)]
EMPTY = (24, 24, 24)
SOURCE = (255, 255, 255)


def colour(share):
    share = min(max(share, 0.0), 1.0) * (len(RAMP) - 1)
    low = min(int(share), len(RAMP) - 2)
    part = share - low
    return tuple(round(a + (b - a) * part) for a, b in zip(RAMP[low], RAMP[low + 1]))


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for pixel in pixels[row * width:(row + 1) * width] for v in pixel)
                   for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--net", required=True)
    parser.add_argument("--voltages", required=True, help="voltage file of the IR analysis")
    parser.add_argument("--sources", required=True, help="source file of the IR analysis")
    parser.add_argument("--lef", required=True, help="the block's abstract, for its size")
    parser.add_argument("--png", required=True)
    parser.add_argument("--pixels-per-um", type=float, default=2.0)
    args = parser.parse_args()

    with open(args.lef) as stream:
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", stream.read(), re.M)
    if not size:
        sys.exit(f"no SIZE in {args.lef}")
    die_x, die_y = float(size.group(1)), float(size.group(2))

    with open(args.sources) as stream:
        sources = [[float(field) for field in line.split(",")] for line in stream if line.strip()]
    if not sources:
        sys.exit(f"no source in {args.sources}")
    supply = sources[0][3]
    ground = supply == 0.0

    pins = []
    with open(args.voltages, newline="") as stream:
        for row in csv.DictReader(stream):
            volts = float(row["Voltage"])
            drop = volts - supply if ground else supply - volts
            pins.append((drop, float(row["X location"]), float(row["Y location"]), row["Instance"]))
    if not pins:
        sys.exit(f"no pin in {args.voltages}")

    pins.sort(reverse=True)
    worst, worst_x, worst_y, worst_instance = pins[0]
    percentile = pins[len(pins) // 100][0]

    width = int(die_x * args.pixels_per_um) + 1
    height = int(die_y * args.pixels_per_um) + 1
    worst_in_pixel = [None] * (width * height)
    for drop, x, y, _ in pins:
        index = (height - 1 - int(y * args.pixels_per_um)) * width + int(x * args.pixels_per_um)
        if 0 <= index < len(worst_in_pixel) and (worst_in_pixel[index] is None or drop > worst_in_pixel[index]):
            worst_in_pixel[index] = drop
    pixels = [EMPTY if drop is None else colour(drop / worst if worst > 0 else 0.0) for drop in worst_in_pixel]
    for x, y, _, _ in sources:
        column, row = int(x * args.pixels_per_um), height - 1 - int(y * args.pixels_per_um)
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                if 0 <= column + dx < width and 0 <= row + dy < height:
                    pixels[(row + dy) * width + column + dx] = SOURCE
    write_png(args.png, pixels, width, height)

    print(f"{args.net}: {len(pins)} supply pins, {len(sources)} feed points")
    print(f"{args.net}: worst drop {1e3 * worst:.1f} mV at ({worst_x:.3f}, {worst_y:.3f}) um, {worst_instance}")
    print(f"{args.net}: 1% of the pins drop {1e3 * percentile:.1f} mV or more")
    print(f"{args.net}: map {Path(args.png).name}, {width} x {height} pixels, {args.pixels_per_um:g} a um, "
          f"blue for no drop to red for {1e3 * worst:.1f} mV, feed points white")


if __name__ == "__main__":
    main()
