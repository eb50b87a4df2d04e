#!/usr/bin/env python3
"""Hold buffers of a layout by endpoint class, with the sign-off power of each class."""

import argparse
import math
import re
import sys
from collections import Counter
from pathlib import Path

LISTING_HEADER = ["buffer", "cell", "classes", "sinks", "hop", "launch_clock", "capture_clock"]
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
HOLD_BUFFER = re.compile(r"^hold\d+$")
CLASSES = {"scan": "Scan-in hop", "sram": "SRAM input", "other": "Other data"}
OTHER_KINDS = {"other:register": "of which register D", "other:port": "of which output port",
               "other:logic": "of which logic input"}
HOPS = {"same_gate": "of which both registers behind one gate",
        "same_ungated_tree": "of which both on the ungated tree",
        "gate_to_gate": "of which from one gate to another",
        "gate_to_ungated": "of which from a gate to the ungated tree",
        "ungated_to_gate": "of which from the ungated tree to a gate",
        "root_to_root": "of which between two clock roots",
        "from_port": "of which from a scan-in port"}
CROSSING = ("gate_to_gate", "gate_to_ungated", "ungated_to_gate", "root_to_root")


class InputError(Exception):
    pass


def read_listing(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    buffers = []
    with path.open() as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != LISTING_HEADER:
            raise InputError(f"{path}:1: header is {' '.join(header)!r}, expected {' '.join(LISTING_HEADER)!r}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(LISTING_HEADER):
                raise InputError(f"{path}:{number}: {len(fields)} fields, expected {len(LISTING_HEADER)}")
            name, cell, classes, sinks, hop = fields[:5]
            classes = classes.split(",")
            kinds = [sink.split("=")[0] for sink in sinks.split(",")]
            if not HOLD_BUFFER.match(name):
                raise InputError(f"{path}:{number}: {name} is not a hold buffer's name")
            if not classes or any(entry not in CLASSES for entry in classes):
                raise InputError(f"{path}:{number}: classes {fields[2]!r} not understood")
            if any(kind not in CLASSES and kind not in OTHER_KINDS for kind in kinds):
                raise InputError(f"{path}:{number}: sinks {sinks!r} not understood")
            if ("scan" in classes) != (hop in HOPS):
                raise InputError(f"{path}:{number}: hop {hop!r} does not fit classes {fields[2]!r}")
            buffers.append((name, cell, classes, kinds, hop))
    if not buffers:
        raise InputError(f"{path} lists no hold buffers")
    return buffers


def read_power(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    power = {}
    with path.open() as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != POWER_HEADER:
            raise InputError(f"{path}:1: header is {' '.join(header)!r}, expected {' '.join(POWER_HEADER)!r}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(POWER_HEADER):
                raise InputError(f"{path}:{number}: {len(fields)} fields, expected {len(POWER_HEADER)}")
            if not HOLD_BUFFER.match(fields[0]):
                continue
            try:
                watts = float(fields[5])
            except ValueError:
                raise InputError(f"{path}:{number}: a power figure does not parse: {line.rstrip()!r}") from None
            if not math.isfinite(watts):
                raise InputError(f"{path}:{number}: a power figure is not finite: {line.rstrip()!r}")
            power[fields[0]] = (fields[1], watts * 1e3)
    return power


def breakdown(buffers, power):
    # The power report must be of the same layout: the same hold buffers, each of the same cell
    if power is not None:
        listed = {name: cell for name, cell, *_ in buffers}
        missing = sorted(set(listed) - set(power))
        extra = sorted(set(power) - set(listed))
        if missing or extra:
            raise InputError(f"the power report is of another layout: {len(missing)} hold buffers without a power "
                             f"row, {len(extra)} power rows of hold buffers the layout lacks "
                             f"(first {(missing + extra)[0]})")
        changed = sorted(name for name, cell in listed.items() if power[name][0] != cell)
        if changed:
            raise InputError(f"the power report is of another layout: {len(changed)} hold buffers of another cell "
                             f"(first {changed[0]}, {listed[changed[0]]} against {power[changed[0]][0]})")

    count = Counter()
    milliwatts = Counter()

    def add(row, name):
        count[row] += 1
        if power is not None:
            milliwatts[row] += power[name][1]

    for name, _, classes, kinds, hop in buffers:
        add("all", name)
        for class_name in classes:
            add(class_name, name)
        for kind in set(kinds) & set(OTHER_KINDS):
            add(kind, name)
        if hop in HOPS:
            add(hop, name)
            if hop in CROSSING:
                add("crossing", name)
        if len(classes) > 1:
            add("several", name)

    rows = [("Hold buffers", "all")]
    rows += [(CLASSES["scan"], "scan")]
    rows += [(label, hop) for hop, label in HOPS.items()]
    rows += [("of which across gated branches", "crossing")]
    rows += [(CLASSES["sram"], "sram"), (CLASSES["other"], "other")]
    rows += [(label, kind) for kind, label in OTHER_KINDS.items()]
    rows += [("In more than one class, counted in each", "several")]
    return [(label, count[key], milliwatts[key] if power is not None else None) for label, key in rows]


def render(table, listing, power_path, label):
    width = max(len(name) for name, _, _ in table)
    with_power = table[0][2] is not None
    columns = [("Group", width, "<"), ("Buffers", 7, ">")] + ([("mW", 7, ">")] if with_power else [])
    rule = "  ".join("=" * size for _, size, _ in columns)
    source = f"{listing} and {power_path}" if with_power else f"{listing}"
    lines = [f".. Generated by flow/hold_buffers.py from {source}", ""]
    indent = ""
    if label:
        lines += [f".. table:: {label}", ""]
        indent = "   "
    lines += [rule, "  ".join(f"{name:{align}{size}}" for name, size, align in columns), rule]
    for name, cells, milliwatts in table:
        fields = [f"{name:<{width}}", f"{cells:>7,}"]
        if with_power:
            fields.append(f"{milliwatts:>7.3f}")
        lines.append("  ".join(fields))
    lines.append(rule)
    lines = [indent + line if line and not line.startswith("..") else line for line in lines]
    notes = ["A buffer counts under every class that its chain ends in, so the classes can add up to more "
             "than all hold buffers. A scan-in hop crosses gated branches when its two registers' nearest "
             "clock gates differ, an ungated register's source being its clock port."]
    if not with_power:
        notes.append("No per-instance power report was given, so the table has no power column.")
    return "\n".join(lines) + "\n\n" + "\n\n".join(notes) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("listing", help="hold_buffers.tsv written by flow/hold_buffers.tcl")
    parser.add_argument("--power", help="the sign-off power check's instances.tsv of the same layout")
    parser.add_argument("--out", help="also write the table to this file")
    parser.add_argument("--label", help="caption of the table")
    arguments = parser.parse_args()

    try:
        buffers = read_listing(Path(arguments.listing))
        power = read_power(Path(arguments.power)) if arguments.power else None
        table = breakdown(buffers, power)
    except InputError as error:
        print(f"hold_buffers: {error}", file=sys.stderr)
        return 1
    text = render(table, arguments.listing, arguments.power, arguments.label)
    print(text, end="")
    if arguments.out:
        Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
