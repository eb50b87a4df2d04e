"""Rewrite a layout picture as an indexed PNG, to keep the committed copy small."""

import argparse
import struct
import sys
import zlib

import numpy
from klayout import lay


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--colors", type=int, default=128)
    parser.add_argument("--spacing", type=int, default=16, help="least distance between palette entries, in RGB steps")
    parser.add_argument("--description", default="", help="text kept in the file's Description field")
    args = parser.parse_args()

    image = lay.PixelBuffer.read_png(args.source)
    width, height = image.width(), image.height()
    if not width or not height:
        sys.exit(f"{args.source}: empty picture")
    pixels = numpy.array([image.pixel(x, y) for y in range(height) for x in range(width)], dtype=numpy.uint32)
    if (pixels >> 24 != 0xFF).any():
        sys.exit(f"{args.source}: transparent pixels, which an opaque palette cannot keep")

    # Palette: the most frequent colours, each at least a few steps from those taken before it, so that
    # the rare pure colours of the text stay in. Every other colour takes its nearest entry.
    colors, inverse, counts = numpy.unique(pixels, return_inverse=True, return_counts=True)
    rgb = numpy.stack([(colors >> shift) & 0xFF for shift in (16, 8, 0)], axis=1).astype(numpy.int32)
    taken = []
    for index in numpy.argsort(counts)[::-1]:
        if all(((rgb[index] - rgb[other]) ** 2).sum() > args.spacing**2 for other in taken):
            taken.append(index)
            if len(taken) == args.colors:
                break
    palette = rgb[taken]
    distance = ((rgb[:, None, :] - palette[None, :, :]) ** 2).sum(axis=2)
    indices = distance.argmin(axis=1)[inverse].astype(numpy.uint8).reshape(height, width)

    rows = b"".join(b"\0" + row.tobytes() for row in indices)
    data = b"\x89PNG\r\n\x1a\n"
    data += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
    data += chunk(b"PLTE", palette.astype(numpy.uint8).tobytes())
    if args.description:
        data += chunk(b"tEXt", b"Description\0" + args.description.encode("latin-1"))
    data += chunk(b"IDAT", zlib.compress(rows, 9))
    data += chunk(b"IEND", b"")
    with open(args.target, "wb") as output:
        output.write(data)
    print(f"{args.target}: {width} x {height}, {len(colors)} colours in, {len(palette)} out, {len(data)} bytes")


if __name__ == "__main__":
    main()
