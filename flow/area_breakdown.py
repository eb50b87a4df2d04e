#!/usr/bin/env python3
"""Standard-cell area of a layout by group, from its DEF and the kit's LEFs."""

import argparse
import os
import re
import sys

GROUPS = ("logic", "registers", "clock tree", "clock gates", "hold buffers", "repair buffers", "port buffers",
          "spares")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")


def read_sizes(paths):
    sizes, name = {}, None
    for path in paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = float(words[1]) * float(words[3])
    return sizes


def group_of(instance, master):
    if instance.startswith("spare_"):
        return "spares"
    if master.startswith("ICG"):
        return "clock gates"
    if instance.startswith("clkbuf_") or re.search(r"_clock_(pin_buffer|buffer|delay)", instance):
        return "clock tree"
    if re.match(r"hold\d+$", instance):
        return "hold buffers"
    if re.match(r"(rebuffer|load_slew|max_cap|max_length|split|wire|remap)\d+$", instance):
        return "repair buffers"
    if re.match(r"(input|output)\d+$", instance):
        return "port buffers"
    if REGISTER.match(master):
        return "registers"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    args = parser.parse_args()
    lefs = [os.path.join(args.platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")]
    sizes = read_sizes(lefs)

    text = open(args.def_file).read()
    start = text.find("\nCOMPONENTS")
    end = text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        sys.exit("%s: no COMPONENTS section" % args.def_file)
    area = dict.fromkeys(GROUPS, 0.0)
    count = dict.fromkeys(GROUPS, 0)
    scan_extra = 0.0
    for match in re.finditer(r"^\s*- (\S+) (\S+)", text[start:end], re.M):
        instance, master = match.groups()
        if master.startswith("fakeram") or PHYSICAL.match(master):
            continue
        if master not in sizes:
            sys.exit("%s: cell %s of %s is in no LEF" % (args.def_file, master, instance))
        group = group_of(instance, master)
        area[group] += sizes[master]
        count[group] += 1
        plain = re.sub(r"^SDFH(x\d)", r"DFFHQN\1", master)
        if master.startswith("SDFH") and plain in sizes:
            scan_extra += sizes[master] - sizes[plain]
    total = sum(area.values())
    print("%-16s %8s %10s %6s" % ("Group", "Cells", "Area, um2", "Share"))
    for group in GROUPS:
        print("%-16s %8d %10.1f %5.1f%%" % (group, count[group], area[group], 100 * area[group] / total))
    print("%-16s %8d %10.1f" % ("all", sum(count.values()), total))
    print("of the registers, scan (SDFH over DFFHQN of the same drive): %.1f um2" % scan_extra)
    return 0


if __name__ == "__main__":
    sys.exit(main())
