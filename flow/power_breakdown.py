#!/usr/bin/env python3
"""Standard-cell and SRAM power of a sign-off run, by group, as a reStructuredText table."""

import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SRAM = re.compile(r"^fakeram")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CLOCK_GATE = re.compile(r"^ICG")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
HOLD_BUFFER = re.compile(r"^hold\d+$")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLAVOUR_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
SUM_TOLERANCE_MW = 0.05

# A unit's sub-blocks get their own row when they hold at least this much register power
SUB_BLOCK_MW = 1.0


class RunError(Exception):
    pass


def read_instances(path):
    if not path.is_file():
        raise RunError(f"{path} is missing")
    rows = []
    with path.open() as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise RunError(f"{path}:1: header is {' '.join(header)!r}, expected {' '.join(HEADER)!r}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise RunError(f"{path}:{number}: {len(fields)} fields, expected 6: {line.rstrip()!r}")
            try:
                watts = [float(text) for text in fields[2:]]
            except ValueError:
                raise RunError(f"{path}:{number}: a power figure does not parse: {line.rstrip()!r}") from None
            if not all(math.isfinite(value) for value in watts):
                raise RunError(f"{path}:{number}: a power figure is not finite: {line.rstrip()!r}")
            rows.append((fields[0], fields[1], watts[3] * 1e3))
    if not rows:
        raise RunError(f"{path} has no instances")
    return rows


def read_clock_groups(path):
    if not path.is_file():
        raise RunError(f"{path} is missing")
    groups = defaultdict(set)
    lines = path.read_text().splitlines()
    while lines and not lines[-1].strip():
        lines.pop()
    if not lines or lines[-1] != "SCRIPT FINISHED":
        raise RunError(f"{path} does not end with SCRIPT FINISHED, so its clock and register lists may be cut short")
    for number, line in enumerate(lines[:-1], start=1):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "GROUP" and fields[1] in ("clock", "sequential"):
            groups[fields[1]].add(fields[2])
        elif fields and fields[0] == "CLOCK":
            continue
        else:
            raise RunError(f"{path}:{number}: line not understood: {line!r}")
    if not groups["clock"]:
        raise RunError(f"{path} lists no clock-network instances")
    return groups


def read_figures(path):
    if not path.is_file():
        raise RunError(f"{path} is missing")
    try:
        power = json.loads(path.read_text())["checks"]["power"]
    except (ValueError, KeyError, TypeError) as error:
        raise RunError(f"{path}: no power check ({error})") from None
    figures = {}
    for name in ("power_mw", "macro_power_mw"):
        try:
            value = power["figures"][name]["value"]
        except (KeyError, TypeError):
            raise RunError(f"{path}: checks.power.figures.{name} is missing") from None
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            raise RunError(f"{path}: checks.power.figures.{name} is {value!r}, not a number")
        figures[name] = float(value)
    return figures, power.get("status")


def unit_of(instance, depth):
    parts = instance.split(".")
    if len(parts) == 1:
        return "top"
    return ".".join(parts[:min(depth, len(parts) - 1)])


def breakdown(folder):
    folder = Path(folder)
    figures, status = read_figures(folder / "report.json")
    rows = read_instances(folder / "power" / "instances.tsv")
    groups = read_clock_groups(folder / "power" / "clocks.log")

    count = Counter()
    power = Counter()
    unit_count = Counter()
    unit_power = Counter()
    block_count = Counter()
    block_power = Counter()
    flavour_count = Counter()
    flavour_power = Counter()
    hold_count = Counter()
    hold_power = Counter()
    seen = set()

    for instance, cell, milliwatts in rows:
        seen.add(instance)
        if SRAM.match(cell):
            count["sram"] += 1
            power["sram"] += milliwatts
            continue
        if PHYSICAL.match(cell):
            if milliwatts:
                count["physical"] += 1
                power["physical"] += milliwatts
            continue

        flavour = FLAVOUR.search(cell)
        if not flavour:
            raise RunError(f"{folder}: {instance}: cell {cell} has no threshold-voltage suffix")
        flavour = FLAVOUR_NAMES[flavour.group(1)]
        flavour_count[flavour] += 1
        flavour_power[flavour] += milliwatts

        if CLOCK_GATE.match(cell):
            group = "clock_gate"
        elif REGISTER.match(cell):
            group = "register"
            if instance not in groups["sequential"]:
                raise RunError(f"{folder}: {instance} ({cell}) is a register by its cell name, but clocks.log "
                               f"does not list it as sequential")
            unit_count[unit_of(instance, 1)] += 1
            unit_power[unit_of(instance, 1)] += milliwatts
            block_count[unit_of(instance, 2)] += 1
            block_power[unit_of(instance, 2)] += milliwatts
        elif instance in groups["clock"]:
            group = "clock_tree"
        elif HOLD_BUFFER.match(instance):
            group = "hold"
            hold_count[flavour] += 1
            hold_power[flavour] += milliwatts
        else:
            group = "other"
        count[group] += 1
        power[group] += milliwatts
        count["standard"] += 1
        power["standard"] += milliwatts

    # Every listed clock-network and sequential instance must have been read
    for kind in ("clock", "sequential"):
        missing = sorted(groups[kind] - seen)
        if missing:
            raise RunError(f"{folder}: {kind} instances in clocks.log without a row in instances.tsv: "
                           f"{len(missing)} (first {missing[0]})")
    by_cell = {instance: cell for instance, cell, _ in rows}
    unmatched = sorted(name for name in groups["sequential"]
                       if not (REGISTER.match(by_cell[name]) or SRAM.match(by_cell[name])))
    if unmatched:
        raise RunError(f"{folder}: sequential instances in clocks.log whose cell is neither a register nor an SRAM: "
                       f"{len(unmatched)} (first {unmatched[0]}, {by_cell[unmatched[0]]})")

    # Standard-cell sum against the sign-off figures
    power["standard"] += power["physical"]
    expected = figures["power_mw"] - figures["macro_power_mw"]
    if abs(power["standard"] - expected) > SUM_TOLERANCE_MW:
        raise RunError(f"{folder}: standard cells sum to {power['standard']:.3f} mW in instances.tsv, but report.json "
                       f"gives power_mw - macro_power_mw = {expected:.3f} mW")
    fixed = figures["macro_power_mw"] - power["sram"]
    if fixed < -SUM_TOLERANCE_MW:
        raise RunError(f"{folder}: the SRAMs' Liberty power ({power['sram']:.3f} mW) exceeds macro_power_mw "
                       f"({figures['macro_power_mw']:.3f} mW)")

    table = [("SRAMs, Liberty clock-pin power", count["sram"], power["sram"]),
             ("SRAMs, fixed figures of the specification", None, fixed)]
    for unit, _ in sorted(unit_power.items(), key=lambda item: -item[1]):
        table.append((f"Registers, {unit}", unit_count[unit], unit_power[unit]))
        for block, milliwatts in sorted(block_power.items(), key=lambda item: -item[1]):
            if block.startswith(unit + ".") and milliwatts >= SUB_BLOCK_MW:
                table.append((f"of which {block}", block_count[block], milliwatts))
    table += [("Registers together", count["register"], power["register"]),
              ("Clock gates", count["clock_gate"], power["clock_gate"]),
              ("Clock tree buffers and inverters", count["clock_tree"], power["clock_tree"]),
              ("Hold buffers", count["hold"], power["hold"]),
              ("Other combinational cells", count["other"], power["other"])]
    if count["physical"]:
        table.append(("Fill, decap and tap cells with power", count["physical"], power["physical"]))
    table.append(("Standard cells together", count["standard"], power["standard"]))

    placed = count["standard"]
    slvt = (f"SLVT cells: {flavour_count['SLVT']:,} of {placed:,} placed standard cells without fill, decap "
            f"and taps ({share_text(flavour_count['SLVT'], placed)}), {milliwatts_text(flavour_power['SLVT'])} mW.")
    hold = "Hold buffers by threshold voltage: " + ", ".join(
        f"{name} {hold_count[name]:,} ({share_text(hold_count[name], placed)}, {milliwatts_text(hold_power[name])} mW)"
        for name in FLAVOUR_NAMES.values()) + "."
    notes = [slvt, hold]
    if status != "pass":
        notes.append(f"The sign-off power check's status is {status!r}.")
    return table, notes


def milliwatts_text(value):
    return f"{value:.2f}" if abs(value) >= 0.1 else f"{value:.3f}"


def share_text(part, whole):
    share = 100 * part / whole
    return f"{share:.1f}%" if share >= 0.1 or part == 0 else "under 0.1%"


def render(table, notes, folder, label):
    width = max(len(name) for name, _, _ in table)
    rule = f"{'=' * width}  {'=' * 7}  {'=' * 7}"
    lines = [f".. Generated by flow/power_breakdown.py from {folder}", ""]
    indent = ""
    if label:
        lines += [f".. table:: {label}", ""]
        indent = "   "
    lines += [rule, f"{'Group':<{width}}  {'Cells':>7}  {'mW':>7}", rule]
    for name, cells, milliwatts in table:
        cells = "" if cells is None else f"{cells:,}"
        lines.append(f"{name:<{width}}  {cells:>7}  {milliwatts_text(milliwatts):>7}")
    lines.append(rule)
    lines = [indent + line if line and not line.startswith("..") else line for line in lines]
    return "\n".join(lines) + "\n\n" + "\n\n".join(notes) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run_folder", help="sign-off output folder holding report.json and power/")
    parser.add_argument("--out", help="also write the table to this file")
    parser.add_argument("--label", help="caption of the table")
    parser.add_argument("--standard-cell-limit", type=float, help="fail when the standard cells draw more (mW)")
    arguments = parser.parse_args()

    try:
        table, notes = breakdown(arguments.run_folder)
    except RunError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1
    text = render(table, notes, arguments.run_folder, arguments.label)
    print(text, end="")
    if arguments.out:
        Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.out).write_text(text)
    standard = dict((name, milliwatts) for name, _, milliwatts in table)["Standard cells together"]
    if arguments.standard_cell_limit is not None:
        if standard > arguments.standard_cell_limit:
            print(f"power_breakdown: standard cells draw {standard:.2f} mW, over the limit of "
                  f"{arguments.standard_cell_limit} mW", file=sys.stderr)
            return 1
        print(f"standard cells draw {standard:.2f} mW, within the limit of {arguments.standard_cell_limit} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
