#!/usr/bin/env python3
"""Behavioural models of the cells that gate-level netlists instantiate, written from the kit's Liberty."""

import argparse
import glob
import gzip
import os
import re
import sys

CELL_LINE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s{}();:,"]+|[{}();:,]')
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()&|'])")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def netlist_cells(paths):
    """Cell names that the netlists instantiate, and whether any instance connects a pin."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = CELL_LINE.match(line)
                if match and match.group(1) not in KEYWORDS:
                    connected = not match.group(3).lstrip().startswith(")")
                    cells[match.group(1)] = cells.get(match.group(1), False) or connected
    return cells


def block_end(text, start):
    """Index just past the brace that closes the one at text[start]."""
    depth = 0
    for match in re.finditer(r"[{}]", text[start:]):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return start + match.end()
    raise ValueError("unbalanced braces")


def parse_group(text):
    """Nested groups as dicts: name, args, attrs, groups."""
    text = re.sub(r"\\\n", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\b(values|index_\d)\s*\([^)]*\)\s*;?", " ", text)
    tokens = TOKEN.findall(text)
    root = {"name": "", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            value = tokens[position + 2]
            stack[-1]["attrs"][token] = value.strip('"')
            position += 3
            continue
        if following == "(":
            close = tokens.index(")", position)
            args = [item.strip('"') for item in tokens[position + 2:close] if item != ","]
            position = close + 1
            if position < len(tokens) and tokens[position] == "{":
                group = {"name": token, "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1]["attrs"][token] = args
            continue
        position += 1
    return root


def liberty_cells(paths, wanted):
    """Parsed cell groups of the wanted cells, and the bus types of their libraries."""
    found, bus_types = {}, {}
    pattern = re.compile(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\btype\s*\(\s*(\w+)\s*\)\s*\{", text):
            body = parse_group(text[match.start():block_end(text, match.end() - 1)])
            bus_types[match.group(1)] = body["groups"][0]["attrs"]
        for match in pattern.finditer(text):
            name = match.group(1)
            if (wanted is None or name in wanted) and name not in found:
                end = block_end(text, match.end() - 1)
                found[name] = parse_group(text[match.start():end])["groups"][0]
    return found, bus_types


def verilog_expression(function, names):
    """Liberty function text as a Verilog expression over the given names."""
    out, last = [], None
    for token in FUNCTION_TOKEN.findall(function.strip()):
        operand = token not in "!*+^()&|'"
        if operand and last in ("operand", ")"):
            out.append(" & ")
        if token in ("0", "1"):
            out.append("1'b" + token)
        elif operand:
            if token not in names:
                raise ValueError("unknown name %s in function %s" % (token, function))
            out.append(token)
        elif token == "!":
            out.append("~")
        elif token == "'":
            out[-1] = "~" + out[-1]
        else:
            out.append({"*": " & ", "+": " | ", "&": " & ", "|": " | ", "^": " ^ "}.get(token, token))
        last = "operand" if operand else token
    if "".join(FUNCTION_TOKEN.findall(function)).replace(" ", "") != re.sub(r"\s", "", function):
        raise ValueError("cannot read function %s" % function)
    return "".join(out)


def pins_of(cell, bus_types):
    """Ports in Liberty order: name, direction, width (0 for a scalar), function or state function."""
    pins = []
    for group in cell["groups"]:
        if group["name"] not in ("pin", "bus"):
            continue
        direction = group["attrs"].get("direction", "")
        if direction == "internal":
            continue
        width = 0
        if group["name"] == "bus":
            bus = bus_types[group["attrs"]["bus_type"]]
            width = abs(int(bus["bit_from"]) - int(bus["bit_to"])) + 1
        function = group["attrs"].get("function", group["attrs"].get("state_function"))
        for name in group["args"]:
            pins.append((name, direction, width, function))
    return pins


def model(name, cell, bus_types):
    pins = pins_of(cell, bus_types)
    ports = ", ".join("%s wire %s%s" % ("input" if direction == "input" else "output",
                                        "[%d:0] " % (width - 1) if width else "", pin)
                      for pin, direction, width, _ in pins)
    inputs = [pin for pin, direction, _, _ in pins if direction == "input"]
    lines = ["module %s (%s);" % (name, ports)]
    groups = {group["name"]: group for group in cell["groups"]}

    # Flip-flop with optional asynchronous clear and preset
    if "ff" in groups:
        ff = groups["ff"]
        state, complement = ff["args"]
        names = set(inputs) | {state, complement}
        clock = ff["attrs"]["clocked_on"]
        edge = "negedge" if clock.strip().startswith("!") else "posedge"
        events = ["%s %s" % (edge, clock.strip().lstrip("!").strip())]
        lines.append("  reg %s;" % state)
        lines.append("  wire %s = ~%s;" % (complement, state))
        branches = []
        for kind, level in (("clear", "1'b0"), ("preset", "1'b1")):
            if kind in ff["attrs"]:
                lines.append("  wire %s_active = %s;" % (kind, verilog_expression(ff["attrs"][kind], names)))
                events.append("posedge %s_active" % kind)
                branches.append((kind, level))
        lines.append("  always @(%s) begin" % " or ".join(events))
        keyword = "if"
        if len(branches) == 2:
            both = {"L": "1'b0", "H": "1'b1"}.get(ff["attrs"].get("clear_preset_var1", "L"), "1'b0")
            lines.append("    if (clear_active && preset_active) %s <= %s;" % (state, both))
            keyword = "else if"
        for kind, level in branches:
            lines.append("    %s (%s_active) %s <= %s;" % (keyword, kind, state, level))
            keyword = "else if"
        next_state = verilog_expression(ff["attrs"]["next_state"], names)
        lines.append("    %s%s <= %s;" % ("else " if branches else "", state, next_state))
        lines.append("  end")
        internal = names

    # Level-sensitive latch
    elif "latch" in groups:
        latch = groups["latch"]
        state, complement = latch["args"]
        names = set(inputs) | {state, complement}
        lines.append("  reg %s;" % state)
        lines.append("  wire %s = ~%s;" % (complement, state))
        lines.append("  always_latch if (%s) %s = %s;" % (verilog_expression(latch["attrs"]["enable"], names), state,
                                                          verilog_expression(latch["attrs"]["data_in"], names)))
        internal = names

    # Integrated clock gate: the enable is latched while the clock is low
    elif cell["attrs"].get("clock_gating_integrated_cell") == "latch_posedge_precontrol":
        roles = {}
        for group in cell["groups"]:
            for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin"):
                if group["attrs"].get(role) == "true":
                    roles[role] = group["args"][0]
        state = [group["args"][0] for group in cell["groups"]
                 if group["name"] == "pin" and group["attrs"].get("direction") == "internal"][0]
        names = set(inputs) | {state}
        enable = roles["clock_gate_enable_pin"]
        if "clock_gate_test_pin" in roles:
            enable += " | " + roles["clock_gate_test_pin"]
        lines.append("  reg %s;" % state)
        lines.append("  always_latch if (!%s) %s = %s;" % (roles["clock_gate_clock_pin"], state, enable))
        internal = names

    elif cell["attrs"].get("clock_gating_integrated_cell"):
        raise ValueError("%s: clock gate style %s is not modelled" % (name, cell["attrs"]["clock_gating_integrated_cell"]))
    else:
        internal = set(inputs)

    # Outputs: functions, or zero for a macro, whose contents play no part in scan shift
    for pin, direction, width, function in pins:
        if direction != "output":
            continue
        if function:
            lines.append("  assign %s = %s;" % (pin, verilog_expression(function, internal)))
        elif "memory" in groups:
            lines.append("  assign %s = '0;" % pin)
        else:
            raise ValueError("%s: output %s has no function" % (name, pin))
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", default=[], help="gate-level netlist (repeatable)")
    parser.add_argument("--all-cells", action="store_true", help="every cell of the libraries, not only those the netlists use")
    parser.add_argument("--liberty", action="append",
                        help="Liberty file or glob (repeatable); default: the kit's typical libraries and the SRAMs")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    library = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    patterns = args.liberty or [os.path.join(library, "asap7sc7p5t_*_[RLS]*VT_TT_nldm_2*.lib*"),
                                os.path.join(library, "fakeram_256x64.lib"),
                                os.path.join(library, "fakeram7_256x32.lib")]
    paths = sorted(path for pattern in patterns for path in glob.glob(pattern))

    if args.all_cells:
        cells, bus_types = liberty_cells(paths, None)
        used = dict.fromkeys(cells, True)
    elif args.netlist:
        used = netlist_cells(args.netlist)
        cells, bus_types = liberty_cells(paths, set(used))
    else:
        sys.exit("give --netlist or --all-cells")
    missing = [name for name in sorted(used) if name not in cells and used[name]]
    if missing:
        sys.exit("no Liberty view of: %s" % " ".join(missing))

    command = "python3 tb/scan/make_cells.py %s%s--output %s" % (
        "--all-cells " if args.all_cells else "", "".join("--netlist %s " % path for path in args.netlist), args.output)
    if args.liberty:
        command = command.replace("--output", "".join("--liberty %s " % path for path in args.liberty) + "--output")
    text = ["// Generated by: %s" % command,
            "// Cell models for scan shift simulation, from the Liberty functions of the kit's typical corner",
            "/* verilator lint_off UNUSEDSIGNAL */",
            "/* verilator lint_off DECLFILENAME */",
            "/* verilator lint_off MULTITOP */",
            "`timescale 1ns/1ps",
            ""]
    for name in sorted(used):
        if name in cells:
            text.append(model(name, cells[name], bus_types))
        else:
            text.append("module %s ();\nendmodule" % name)
        text.append("")
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("\n".join(text))
    print("%d cell models written to %s" % (len(used), args.output))


if __name__ == "__main__":
    main()
