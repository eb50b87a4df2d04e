#!/usr/bin/env python3
"""Spare-cell pool of a layout: every row site within reach of a spare of each kind."""

import argparse
import re
import sys
from collections import defaultdict

import numpy

# Kind of each spare cell, by its instance name, and the cells it may be
KINDS = {
    "register": ("SDFHx1_ASAP7_75t_R",),
    "nand": ("NAND2x1_ASAP7_75t_R",),
    "nor": ("NOR2x1_ASAP7_75t_R",),
    "and": ("AND2x2_ASAP7_75t_R",),
    "or": ("OR2x2_ASAP7_75t_R",),
    "xor": ("XOR2x1_ASAP7_75t_R",),
    "xnor": ("XNOR2x1_ASAP7_75t_R",),
    "andor": ("AO22x1_ASAP7_75t_R",),
    "inverter": ("INVx1_ASAP7_75t_R",),
    "buffer": ("BUFx4_ASAP7_75t_R",),
    "tie_low": ("TIELOx1_ASAP7_75t_R",),
    "tie_high": ("TIEHIx1_ASAP7_75t_R",),
}
CLUSTER = {"register": 1, "nand": 2, "nor": 2, "and": 1, "or": 1, "xor": 1, "xnor": 1, "andor": 1,
           "inverter": 2, "buffer": 1, "tie_low": 1, "tie_high": 1}
SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z_]+?)_(\d+)$")
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP|fakeram)")


class CheckError(Exception):
    pass


def read_def(path):
    units = None
    rows = []
    components = []
    in_components = False
    pending = ""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    for line in lines:
        text = line.strip()
        if text.startswith("UNITS DISTANCE MICRONS"):
            units = int(text.split()[3])
        elif text.startswith("ROW "):
            fields = text.split()
            # ROW name site x y orient DO nx BY ny STEP sx sy ;
            try:
                x, y = int(fields[3]), int(fields[4])
                count_x, count_y = int(fields[7]), int(fields[9])
                step_x = int(fields[11])
            except (IndexError, ValueError):
                raise CheckError(f"{path}: unparsed row: {text}")
            if count_y != 1:
                raise CheckError(f"{path}: row of {count_y} rows: {text}")
            rows.append((x, y, x + count_x * step_x))
        elif text.startswith("COMPONENTS "):
            in_components = True
        elif text.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            pending += " " + text
            if text.endswith(";"):
                fields = pending.split()
                pending = ""
                if fields[0] != "-":
                    raise CheckError(f"{path}: unparsed component: {' '.join(fields)}")
                name, master = fields[1], fields[2]
                place = None
                for index, field in enumerate(fields):
                    if field in ("PLACED", "FIXED", "FIRM", "COVER"):
                        place = (int(fields[index + 2]), int(fields[index + 3]), field)
                components.append((name.replace("\\", ""), master, place))
    if units is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    if not rows:
        raise CheckError(f"{path}: no rows")
    return units, rows, components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--reach", type=float, default=30.0, help="largest distance (um, along x plus along y)")
    parser.add_argument("--step", type=float, default=1.0, help="sample step along a row (um)")
    arguments = parser.parse_args()

    try:
        units, rows, components = read_def(arguments.def_file)
        spares = defaultdict(list)
        clusters = defaultdict(lambda: defaultdict(int))
        logic = 0
        for name, master, place in components:
            match = SPARE_NAME.match(name)
            if not match:
                if not NOT_LOGIC.match(master):
                    logic += 1
                continue
            cluster, kind = int(match.group(1)), match.group(2)
            if kind not in KINDS:
                raise CheckError(f"{name}: unknown spare kind '{kind}'")
            if master not in KINDS[kind]:
                raise CheckError(f"{name}: cell {master}, expected {' or '.join(KINDS[kind])}")
            if place is None:
                raise CheckError(f"{name}: not placed")
            if place[2] not in ("FIXED", "FIRM"):
                raise CheckError(f"{name}: {place[2]}, expected fixed")
            spares[kind].append((place[0] / units, place[1] / units))
            clusters[cluster][kind] += 1
        if not clusters:
            raise CheckError(f"{arguments.def_file}: no spare cells")
        for cluster, counts in sorted(clusters.items()):
            if dict(counts) != CLUSTER:
                raise CheckError(f"cluster {cluster}: holds {dict(counts)}, expected {CLUSTER}")

        # Row sites, sampled along each row at its mid-height
        points = []
        for x_start, y, x_end in rows:
            samples = numpy.arange(x_start / units, x_end / units + 1e-9, arguments.step)
            points.append(numpy.column_stack([samples, numpy.full(len(samples), y / units + 0.135)]))
        points = numpy.concatenate(points)

        failed = False
        count = sum(CLUSTER.values()) * len(clusters)
        print(f"{len(clusters)} clusters, {count} spare cells beside {logic} other cells "
              f"({100.0 * count / (count + logic):.2f}% of the standard cells, fill, taps and decap aside)")
        print(f"{len(points)} row sites sampled every {arguments.step} um")
        for kind in KINDS:
            places = numpy.array(spares[kind])
            distance = numpy.full(len(points), numpy.inf)
            for x, y in places:
                distance = numpy.minimum(distance, numpy.abs(points[:, 0] - x) + numpy.abs(points[:, 1] - y))
            worst = int(numpy.argmax(distance))
            verdict = "pass" if distance[worst] <= arguments.reach else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{verdict} {kind:9s} farthest site ({points[worst][0]:.1f}, {points[worst][1]:.1f}) "
                  f"is {distance[worst]:.1f} um from the nearest, limit {arguments.reach:.0f}")
    except CheckError as error:
        print(f"FAIL {error}")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
