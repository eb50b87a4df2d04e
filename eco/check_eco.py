#!/usr/bin/env python3
"""Checks the ECO layout against the base revision's: change count, sample pins, budget and macros."""

import argparse
import re
import sys
import tomllib

SAMPLE_SHARE = 0.52
CHANGE_LIMIT = 1500
PIN_LAYER = "M5"
PIN_PITCH = 1200

# West to east along the south edge, as agreed with the top-level owner
AGREED_ORDER = [f"smp_data[{bit}]" for bit in range(31, -1, -1)] + ["smp_valid", "smp_ready"]


class Results:
    def __init__(self):
        self.failed = False

    def judge(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        self.failed |= not passed


def statements(lines):
    """DEF statements of a section, each joined to one string up to its semicolon."""
    current = []
    for line in lines:
        line = line.strip()
        if not line:
            continue
        current.append(line)
        if line.endswith(";"):
            yield " ".join(current)
            current = []
    if current:
        raise ValueError(f"unterminated statement: {' '.join(current)[:80]}")


def read_def(path):
    die = None
    components = {}
    pins = {}
    section = None
    body = []
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    die = tuple(numbers[:4])
                elif re.match(r"(COMPONENTS|PINS) \d+ ;", stripped):
                    section = stripped.split()[0]
                    body = []
            elif stripped == f"END {section}":
                if section == "COMPONENTS":
                    components = parse_components(body)
                else:
                    pins = parse_pins(body)
                section = None
            else:
                body.append(stripped)
    if die is None or not components or not pins:
        raise ValueError(f"{path}: no DIEAREA, COMPONENTS or PINS section")
    return die, components, pins


def parse_components(lines):
    components = {}
    pattern = re.compile(r"^- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+) ;")
    for statement in statements(lines):
        match = pattern.match(statement)
        if not match:
            raise ValueError(f"unparsed component: {statement[:80]}")
        name, master, status, x, y, orient = match.groups()
        components[name.replace("\\", "")] = (master, status, int(x), int(y), orient)
    return components


def parse_pins(lines):
    """Shapes of each pin, port by port: every LAYER box moved to its port's place."""
    pins = {}
    for statement in statements(lines):
        name = statement.split()[1].replace("\\", "")
        ports = statement.split("+ PORT")[1:] if "+ PORT" in statement else [statement]
        shapes = []
        for port in ports:
            boxes = re.findall(r"\+ LAYER (\S+) (?:\+ MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            places = re.findall(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if len(places) != 1 or not boxes or len(boxes) != port.count("+ LAYER"):
                raise ValueError(f"unparsed pin: {statement[:80]}")
            x, y, orient = places[0]
            if orient != "N":
                raise ValueError(f"pin {name} is turned ({orient}), which this check does not read")
            for layer, *box in boxes:
                x0, y0, x1, y1 = (int(value) for value in box)
                shapes.append((layer, int(x) + x0, int(y) + y0, int(x) + x1, int(y) + y1))
        pins[name] = shapes
    return pins


def check_cells(results, base, eco):
    def is_filler(master):
        return master.startswith("FILLER")

    added = [name for name, cell in eco.items() if name not in base and not is_filler(cell[0])]
    removed = [name for name, cell in base.items() if name not in eco and not is_filler(cell[0])]
    moved = []
    resized = []
    for name, cell in eco.items():
        if name in base and not is_filler(cell[0]):
            if cell[2:] != base[name][2:]:
                moved.append(name)
            elif cell[0] != base[name][0]:
                resized.append(name)
    fillers = sum(1 for name, cell in eco.items() if is_filler(cell[0]) and base.get(name) != cell)
    results.judge("cells", len(added) + len(moved) <= CHANGE_LIMIT,
                  f"{len(added)} added and {len(moved)} moved, at most {CHANGE_LIMIT} together "
                  f"({len(resized)} resized in place, {len(removed)} removed, {fillers} fillers new or changed)")


def check_pins(results, die, south_end, base_pins, eco_pins):
    die_x0, die_y0, die_x1, _ = die
    west_limit = max((die_x0 + die_x1) / 2, south_end)
    faults = []
    positions = {}
    for name in AGREED_ORDER:
        shapes = eco_pins.get(name)
        if not shapes or len(shapes) != 1:
            faults.append(f"{name} has {len(shapes or [])} shapes")
            continue
        layer, x0, y0, x1, _ = shapes[0]
        centre = (x0 + x1) / 2
        if layer != PIN_LAYER or y0 != die_y0 or centre <= west_limit:
            faults.append(f"{name} on {layer} at ({centre / 1000:.3f}, {y0 / 1000:.3f}) um")
            continue
        positions[name] = centre
    results.judge("pins south edge", not faults,
                  "; ".join(faults) if faults else
                  f"all {len(AGREED_ORDER)} on {PIN_LAYER} on the south edge, east of {west_limit / 1000:.3f} um "
                  "(the die's middle and the south macro row)")

    placed = sorted(positions, key=positions.get)
    expected = [name for name in AGREED_ORDER if name in positions]
    if placed == expected and positions:
        detail = (f"west to east {placed[0]} ... {placed[-1]}, from {positions[placed[0]] / 1000:.3f} to "
                  f"{positions[placed[-1]] / 1000:.3f} um")
    else:
        wrong = [f"{got} where {want} belongs" for got, want in zip(placed, expected) if got != want]
        detail = "; ".join(wrong[:4]) or "no sample pin placed"
    results.judge("pins order", placed == expected and bool(positions), detail)

    gaps = sorted({round(positions[b] - positions[a]) for a, b in zip(placed, placed[1:])})
    results.judge("pins pitch", gaps == [PIN_PITCH], f"gaps {', '.join(f'{gap / 1000:.3f}' for gap in gaps)} um, "
                  f"agreed {PIN_PITCH / 1000:.3f} um")

    others = [name for name in base_pins if name not in AGREED_ORDER]
    changed = [name for name in others if eco_pins.get(name) != base_pins[name]]
    results.judge("other pins", not changed,
                  f"{len(changed)} of {len(others)} changed: {', '.join(changed[:5])}" if changed
                  else f"{len(others)} unchanged")


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as text:
            for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?^\s*SIZE (\S+) BY (\S+) ;", text.read(), re.M | re.S):
                sizes[name] = (round(float(width) * 1000), round(float(height) * 1000))
    return sizes


def south_row_end(die, cells, sizes):
    """East end of the macros whose lower edge lies in the die's lowest tenth, the south row."""
    end = die[0]
    for master, status, x, y, orient in cells:
        if master in sizes and y - die[1] < (die[3] - die[1]) / 10:
            width = sizes[master][1] if orient in ("E", "W", "FE", "FW") else sizes[master][0]
            end = max(end, x + width)
    return end


def check_macros(results, base, eco, names):
    for name in sorted(name for name, cell in base.items() if cell[0] in names):
        results.judge(f"macro {name}", eco.get(name) == base[name],
                      f"at {base[name][2] / 1000:.3f}, {base[name][3] / 1000:.3f} um {base[name][4]}"
                      if eco.get(name) == base[name] else f"{base[name]} became {eco.get(name)}")


def check_budget(results, share_path, config, paths_path):
    with open(share_path) as text:
        shares = re.findall(r"^\s*set\s+::sample_share\s+(\S+)", text.read(), re.M)
    results.judge("budget share", shares == [str(SAMPLE_SHARE)] or [float(s) for s in shares] == [SAMPLE_SHARE],
                  f"{share_path} sets {', '.join(shares) or 'no share'}, the specification {SAMPLE_SHARE}")

    modes = [mode for mode in config.get("mode", []) if mode.get("name") == "func"]
    sdc = modes[0].get("sdc", []) if modes else []
    in_order = (share_path in sdc and any(path.endswith("constraints/func.sdc") for path in sdc)
                and sdc.index(share_path) < min(i for i, path in enumerate(sdc) if path.endswith("constraints/func.sdc")))
    results.judge("budget mode", in_order, f"func reads {sdc}")

    with open(paths_path) as text:
        report = text.read()
    found = []
    for path in re.split(r"\n(?=Startpoint:)", report):
        if "Path Type: max" not in path:
            continue
        period = re.search(r"^\s*(\d+\.\d+)\s+\d+\.\d+\s+clock clk \(rise edge\)", path.split("data arrival time")[1], re.M)
        delay = re.search(r"^\s*(-?\d+\.\d+)\s+\d+\.\d+\s+(?:[v^] )?(input|output) external delay", path, re.M)
        if period and delay:
            found.append((delay.group(2), abs(float(delay.group(1))) / float(period.group(1))))
    kinds = {kind for kind, _ in found}
    wrong = [f"{kind} {share:.3f}" for kind, share in found if abs(share - SAMPLE_SHARE) > 0.0005]
    results.judge("budget paths", kinds == {"input", "output"} and not wrong,
                  f"{len(found)} setup paths read" + (f", shares {', '.join(wrong)}" if wrong else "")
                  + ("" if kinds == {"input", "output"} else ", input and output paths not both found"))


def read_config(path):
    """A sign-off configuration with the tables of the files it includes added, as the command reads it."""
    with open(path, "rb") as text:
        config = tomllib.load(text)
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        for key, value in read_config(name).items():
            if isinstance(value, list) and key != "include":
                config.setdefault(key, []).extend(value)
    return config


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the base revision's final layout")
    parser.add_argument("--eco", required=True, help="DEF of the ECO's final layout")
    parser.add_argument("--share", required=True, help="SDC that sets the sample share")
    parser.add_argument("--config", required=True, help="sign-off configuration of the ECO")
    parser.add_argument("--paths", required=True, help="setup and hold report of the sample paths")
    parser.add_argument("--lef", action="append", required=True, help="LEF of a macro, for its size")
    args = parser.parse_args()

    results = Results()
    try:
        config = read_config(args.config)
        macro_names = {macro["name"] for macro in config.get("macro", [])}
        if not macro_names:
            raise ValueError(f"{args.config} names no macro")
        die, base_cells, base_pins = read_def(args.base)
        eco_die, eco_cells, eco_pins = read_def(args.eco)
        sizes = read_macro_sizes(args.lef)
        missing = macro_names - set(sizes)
        if missing:
            raise ValueError(f"no LEF gives the size of {', '.join(sorted(missing))}")
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL inputs: {error}")
        return 1

    results.judge("outline", eco_die == die, f"die {die} and {eco_die}")
    check_cells(results, base_cells, eco_cells)
    check_pins(results, die, south_row_end(die, base_cells.values(), sizes), base_pins, eco_pins)
    check_macros(results, base_cells, eco_cells, macro_names)
    try:
        check_budget(results, args.share, config, args.paths)
    except OSError as error:
        results.judge("budget paths", False, str(error))
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
