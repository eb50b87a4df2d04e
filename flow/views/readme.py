#!/usr/bin/env python3
"""README of a revision's hand-off views, from the views folder and its logs."""

import argparse
import csv
import datetime
import os
import re
import subprocess
import textwrap
import tomllib
from pathlib import Path


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout.rstrip()


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return "\n".join(lines + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--func-sdc", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--configuration", default="signoff/ittiri_cfr.toml")
    parser.add_argument("--supply", default="signoff/ittiri_cfr.supply.toml")
    parser.add_argument("--views", required=True, type=Path)
    args = parser.parse_args()
    views = args.views

    commit = git("rev-parse", "--short", "HEAD")
    with open(args.configuration, "rb") as stream:
        includes = tomllib.load(stream).get("include", [])
    limits = [path for path in ([includes] if isinstance(includes, str) else includes) if path.endswith(".limits.toml")]
    inputs = ["flow/views", "flow/views.mk", "flow/extract_spef.tcl", args.configuration, args.supply, *limits,
              *args.func_sdc.split(), *args.shift_sdc.split()]
    changed = git("status", "--porcelain", "--", *inputs)
    if changed:
        commit += " with local changes to " + ", ".join(sorted({line[3:] for line in changed.splitlines()}))

    ir = (views / "ir" / "ir_drop.rpt").read_text()
    drops = dict(re.findall(r"Net\s*:\s*(\S+)[\s\S]*?Percentage drop\s*:\s*([\d.]+) %", ir))
    worst = dict(re.findall(r"^(\S+): worst drop ([\d.]+ mV at .*)$", ir, re.M))
    power = re.search(r"^Total power\s*:\s*(\S+) W", ir, re.M)
    power_mw = f"{1e3 * float(power.group(1)):.0f} mW" if power else "not found in ir/ir_drop.rpt"
    with open(views / "pins" / "ittiri_cfr_pins.csv", newline="") as stream:
        pins = list(csv.DictReader(stream))
    signal_pins = len({pin["pin"] for pin in pins if pin["use"] not in ("power", "ground")})
    clock_to_output = re.findall(r"^(\w+): largest clock-to-output ([\d.]+) ps$",
                                 (views / "logs" / "check_models.log").read_text(), re.M)
    left_out = any("LPN-0006" in path.read_text() for path in (views / "logs").glob("lib_*.log"))
    with open(views / "logs" / "times.tsv", newline="") as stream:
        times = list(csv.reader(stream, delimiter="\t"))
    total = sum(float(row[1]) for row in times[1:])

    with open(views / "spef" / "ittiri_cfr.spef") as stream:
        header = "".join(stream.readline() for _ in range(20))
    program = re.search(r'^\*PROGRAM\s+"([^"]*)"', header, re.M)
    version = re.search(r'^\*VERSION\s+"([^"]*)"', header, re.M)
    extractor = " ".join(found.group(1) for found in (program, version) if found and found.group(1))
    extractor = extractor or "an extractor that the SPEF's header does not name"
    if "from the platform's RC settings" in (views / "logs" / "spef_def.log").read_text():
        cuts = "the platform's cut resistances, which the database lacks"
    else:
        cuts = "the database's cut resistances"
    period = os.environ.get("CLK_PERIOD_PS", "")
    period = f" at a clk period of {period} ps" if period else ""

    volts = {}
    for corner in ("ss", "tt", "ff"):
        model = (views / "lib" / f"ittiri_cfr_{corner}.lib").read_text()
        found = re.search(r'voltage_map\("VDD",\s*([\d.]+)\)', model)
        volts[corner] = f"{float(found.group(1)):.2f} V" if found else "supply not stated"

    files = [
        ("File", "Contents"),
        ("gds/ittiri_cfr.gds", "layout, a copy of the revision's GDS"),
        ("lef/ittiri_cfr.lef", "abstract: pins, VDD and VSS straps on M7, obstructions drawn from the block's shapes"),
        ("lib/ittiri_cfr_ss.lib", f"timing model at SS ({volts['ss']}), extracted wires, clock ports undriven"),
        ("lib/ittiri_cfr_tt.lib", f"timing model at TT ({volts['tt']}), likewise"),
        ("lib/ittiri_cfr_ff.lib", f"timing model at FF ({volts['ff']}), likewise"),
        ("netlist/ittiri_cfr.v", "netlist without fill, tap and decap cells, for timing and simulation"),
        ("netlist/ittiri_cfr_physical.v", "netlist with every cell and the supply connections, for LVS"),
        ("spef/ittiri_cfr.spef", "parasitics of the routed layout, one RC corner for SS, TT and FF"),
        ("sdc/ittiri_cfr_func.sdc", "functional constraints as read on this layout"),
        ("sdc/ittiri_cfr_shift.sdc", "scan shift constraints as read on this layout"),
        ("pins/ittiri_cfr_pins.csv", f"pin placement, {signal_pins} signal pins and the supply straps"),
        ("ir/ir_drop.rpt", "static IR drop of VDD and VSS, vectorless, TT"),
        ("ir/VDD.png, ir/VSS.png", "drop maps, blue for none to red for the net's worst, feed points white"),
        ("ir/*_voltage.csv", "voltage of every cell's supply pin"),
        ("ir/power.rpt", "vectorless power at TT"),
        ("logs/", "each step's log and its time"),
    ]

    text = f"""Ittiri-CFR hand-off views, {args.revision} revision
{"=" * (len(args.revision) + 37)}

These views were written by ``make views-{args.revision}`` on
{datetime.date.today().isoformat()} at commit {commit}, from the database
``{args.database}``. They are not committed; the scripts that write them
are in ``flow/views``.

{table(files)}

Timing models
-------------

Each corner's model was written in a session of its own, from the
functional constraints ({args.func_sdc}) read{period} with the clock ports left
undriven, so that the top counts its own clock driver once. The SRAMs have a
typical Liberty only, which is used at every corner with the constraints'
doubled derate. The largest clock-to-output delay falls from corner to corner
({", ".join(f"{corner.upper()} {delay} ps" for corner, delay in clock_to_output)}), as it must where each
corner is timed alone. {"The models leave out path exceptions with -to (the bounds and hold exceptions between clk and hclk), so they may be tighter than the block." if left_out else ""}

Parasitics
----------

The platform's extraction rules hold a single process model, so one SPEF
serves all three corners. It was written by {extractor}, as its header
names the program, from a DEF of the database with the platform's rules and
{cuts}, the way the sign-off run extracts. After
``make signoff``, ``make check-parasitics`` compares it with the sign-off
run's SPEF.

Pins
----

A row of the CSV file is one pin shape: pin, direction, use, layer, edge
(west, north, east, south, or none for a supply strap inside the die),
centre x and y, width and height, all in um from the die's lower-left
corner. Rows are grouped by edge, in order along it.

IR drop
-------

The IR drop is a vectorless estimate: the power ({power_mw} at TT) comes from
the default input activity propagated through the logic, with no workload,
and each SRAM carries the specification's assumed power on top of its
Liberty's. It is pessimistic against the workload's power, which is what
sign-off judges, and its figures are not sign-off's. The feed points are the
sign-off configuration's, as via stacks the width of a strap.

{table([("Net", "Drop", "Worst pin")] + [(net, f"{drops.get(net, '?')}%", worst.get(net, "?")) for net in ("VDD", "VSS")])}

Run times
---------

{table([("View", "Seconds")] + [tuple(row) for row in times[1:]] + [("total", f"{total:.1f}")])}
"""
    # Headings and tables stand as written, prose is wrapped
    paragraphs = []
    for paragraph in text.split("\n\n"):
        if re.search(r"^[=-]", paragraph, re.M):
            paragraphs.append(paragraph)
        else:
            paragraphs.append(textwrap.fill(" ".join(paragraph.split()), 76, break_on_hyphens=False))
    print("\n\n".join(paragraphs), end="")


if __name__ == "__main__":
    main()
