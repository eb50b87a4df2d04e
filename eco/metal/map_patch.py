#!/usr/bin/env python3
"""Maps the metal revision's patch netlist onto the base layout's spare cells.

Reads the patch (the synthesized clip_status_patch), the base layout's DEF and the cell LEFs, picks a
spare for every gate and register, a tap for every input and the ID bits' new ties, and writes the
edits as an OpenROAD Tcl script with the list of nets whose wiring changes.
"""

import argparse
import math
import re
import sys
from collections import defaultdict

# Patch inputs: the base register whose inverted output (QN) each one takes
REGISTER_PORTS = {
    "core_reset_n": "u_reset_sync.retime_stage[1]",
    "lane_over_n[0]": "u_clipper.g_shared[0].u_limit.over_3",
    "lane_over_n[1]": "u_clipper.g_shared[1].u_limit.over_3",
    "lane_over_n[2]": "u_clipper.g_clip[2].u_limit.over_3",
    "lane_over_n[3]": "u_clipper.g_clip[3].u_limit.over_3",
    "lane_issue_n[0]": "u_engine.control[9][7]",
    "lane_issue_n[1]": "u_engine.control[9][8]",
    "lane_result_n[0]": "u_engine.control[9][0]",
    "lane_result_n[1]": "u_engine.control[9][1]",
    "state_n[0]": "u_regs.state[0]",
    "state_n[1]": "u_regs.state[1]",
    "state_n[2]": "u_regs.state[2]",
    "target_n[0]": "u_regs.target[0]",
    "target_n[1]": "u_regs.target[1]",
    "target_n[2]": "u_regs.target[2]",
    "target_n[3]": "u_regs.target[3]",
    "write_n": "u_regs.write",
    "mailbox_error_n": "u_regs.mailbox_error",
    "write_data_bit_n": "u_regs.write_data[13]",
}
# Copies masked by the core reset: the next stage's data input holds the lane control and nothing in the
# core reset, and the flag's next state is zero then anyway, so either may feed the set term.
RESET_MASKED_COPIES = {
    "lane_issue_n[0]": "u_engine.control[10][7]",
    "lane_issue_n[1]": "u_engine.control[10][8]",
}
# The read term goes in ahead of this register's data input
READ_REGISTER = "u_regs.mailbox_read_data[13]"
# ID revision byte: 0x01 in the base, 0x02 here
ID_TIE = "u_regs.g_revision[{bit}].u_tie."
ID_CHANGES = {0: "TIELOx1_ASAP7_75t_R", 1: "TIEHIx1_ASAP7_75t_R"}
# Spare cell kinds by cell; the patch's register becomes a spare scan flop with the same D, CLK and QN
SPARE_OF_CELL = {"DFFHQNx1_ASAP7_75t_R": "SDFHx1_ASAP7_75t_R"}
SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z_]+?)_(\d+)$")
LOW_LAYERS = ("M1", "M2", "M3", "M4")
TIE_OUTPUT = {"TIELOx1_ASAP7_75t_R": "L", "TIEHIx1_ASAP7_75t_R": "H"}


class MapError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_lef_pins(paths):
    """Pin directions and cell sizes of every macro in the LEFs."""
    directions = defaultdict(dict)
    sizes = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
            elif fields[0] == "SIZE" and macro:
                sizes[macro] = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN" and macro:
                pin = fields[1]
            elif fields[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = fields[1]
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
                macro = pin = None
    return directions, sizes


def read_def(path):
    """Components with place and cell, and nets with their connections and routing layers."""
    units = None
    components = {}
    nets = {}
    section = None
    entry = []
    for line in open(path):
        text = line.strip()
        if text.startswith("UNITS DISTANCE MICRONS"):
            units = int(text.split()[3])
            continue
        if text.startswith("COMPONENTS "):
            section = "components"
            continue
        if text.startswith("NETS "):
            section = "nets"
            continue
        if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
            section = None
            continue
        if section is None:
            continue
        entry.append(text)
        if not text.endswith(";"):
            continue
        fields = " ".join(entry).split()
        entry = []
        if section == "components":
            name, cell = unescape(fields[1]), fields[2]
            place = None
            for index, field in enumerate(fields):
                if field in ("PLACED", "FIXED", "FIRM"):
                    place = (int(fields[index + 2]) / units, int(fields[index + 3]) / units)
            components[name] = (cell, place)
        else:
            name = unescape(fields[1])
            pins = []
            layers = set()
            index = 2
            while index < len(fields) and fields[index] == "(":
                pins.append((unescape(fields[index + 1]), fields[index + 2]))
                index += 4
            for position, field in enumerate(fields):
                if field in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(fields):
                    layers.add(fields[position + 1])
                elif re.match(r"^VIA\d\d", field):
                    layers.add("V" + field[3])
            nets[name] = (pins, layers)
    if units is None:
        raise MapError(f"{path}: no UNITS DISTANCE MICRONS")
    return components, nets


def read_patch(path):
    """Cells of the synthesized patch: name, cell and pin to net."""
    text = open(path).read()
    cells = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = dict(re.findall(r"\.(\w+)\(([^()]*?)\)", body))
        cells.append((name.strip("\\"), cell, {pin: net.strip() for pin, net in pins.items()}))
    if not cells:
        raise MapError(f"{path}: no cells")
    return cells


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centroid(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True, help="synthesized patch netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="base layout DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="edits to write")
    parser.add_argument("--nets", required=True, help="changed nets to write, one a line")
    parser.add_argument("--report", required=True, help="mapping report (reStructuredText table rows)")
    parser.add_argument("--upper-taps", choices=("none", "branch", "reroute"), default="none",
                        help="taps on nets routed above M4: none, a branch added to the net's wiring, or the "
                             "net routed again on M2 to M4 (M5 and V4 given up)")
    parser.add_argument("--branches", help="nets that keep their wiring and gain a branch, written, one a line")
    arguments = parser.parse_args()

    directions, sizes = read_lef_pins(arguments.lef)
    components, nets = read_def(arguments.def_file)
    patch = read_patch(arguments.patch)

    def centre(name):
        cell, place = components[name]
        width, height = sizes[cell]
        return (place[0] + width / 2, place[1] + height / 2)

    def output_pin(cell):
        outputs = [pin for pin, direction in directions[cell].items() if direction == "OUTPUT"]
        if len(outputs) != 1:
            raise MapError(f"cell {cell} has outputs {outputs}")
        return outputs[0]

    pin_net = {}
    for net, (pins, layers) in nets.items():
        for pin in pins:
            pin_net[pin] = net

    def register(prefix):
        matches = [name for name in components if name.startswith(prefix + "$") or name == prefix]
        if len(matches) != 1:
            raise MapError(f"register {prefix}: {len(matches)} cells in the layout")
        return matches[0]

    def wired_low(net):
        return all(layer in LOW_LAYERS or layer in ("V1", "V2", "V3") for layer in nets[net][1])

    def low(net):
        return arguments.upper_taps != "none" or wired_low(net)

    # Taps: the register's QN net and its copies through buffers and inverters, with their polarity
    def taps(instance):
        found = []
        frontier = [(pin_net[(instance, "QN")], True)]
        seen = set()
        while frontier:
            net, inverted = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            found.append((net, inverted))
            for name, pin in nets[net][0]:
                if name == "PIN" or name not in components:
                    continue
                cell = components[name][0]
                if re.match(r"^(BUF|HB)", cell) and pin == "A":
                    frontier.append((pin_net.get((name, "Y")), inverted))
                elif re.match(r"^INV", cell) and pin == "A":
                    frontier.append((pin_net.get((name, "Y")), not inverted))
            frontier = [(net, polarity) for net, polarity in frontier if net]
        return found

    # Patch nets and the things they join
    ports = set(REGISTER_PORTS) | {"clk", "read_data_next", "read_data_patched"}
    gates = [(name, cell, pins) for name, cell, pins in patch]
    fixed = {}
    for port, prefix in REGISTER_PORTS.items():
        fixed[port] = centre(register(prefix))
    read_register = register(READ_REGISTER)
    fixed["read_data_next"] = fixed["read_data_patched"] = centre(read_register)
    net_members = defaultdict(list)
    for index, (name, cell, pins) in enumerate(gates):
        for pin, net in pins.items():
            if net == "clk" or net in ("1'h0", "1'h1"):
                if net != "clk":
                    raise MapError(f"patch cell {name} has a constant input {net}")
                continue
            net_members[net].append(index)

    # Spares by cell, unused, with their places
    spares = defaultdict(list)
    for name, (cell, place) in components.items():
        match = SPARE_NAME.match(name)
        if match:
            spares[cell].append(name)

    # Gate places: each gate at the mean of what it joins, the fixed ends held
    position = [centroid(list(fixed.values())) for _ in gates]
    assigned = [None] * len(gates)
    for round_number in range(4):
        for _ in range(30):
            for index, (name, cell, pins) in enumerate(gates):
                if assigned[index] is not None and round_number > 0:
                    continue
                points = []
                for pin, net in pins.items():
                    if net == "clk":
                        continue
                    if net in fixed:
                        points.append(fixed[net])
                    for other in net_members[net]:
                        if other != index:
                            points.append(centre(assigned[other]) if assigned[other] else position[other])
                if points:
                    position[index] = centroid(points)
        # Spares by the shortest distance first, over all gates of a cell
        taken = set(name for name in assigned if name)
        if round_number > 0:
            assigned = [None] * len(gates)
            taken = set()
        pairs = []
        for index, (name, cell, pins) in enumerate(gates):
            spare_cell = SPARE_OF_CELL.get(cell, cell)
            if spare_cell not in spares:
                raise MapError(f"patch cell {name} is a {cell}, of which the pool has no spares")
            for spare in spares[spare_cell]:
                pairs.append((distance(position[index], centre(spare)), index, spare))
        pairs.sort()
        for length, index, spare in pairs:
            if assigned[index] is None and spare not in taken:
                if gates[index][1] in SPARE_OF_CELL and not wired_low(pin_net[(spare, "QN")]):
                    continue
                assigned[index] = spare
                taken.add(spare)
        if None in assigned:
            raise MapError("not enough spares for the patch")
        for index in range(len(gates)):
            position[index] = centre(assigned[index])

    # Edits
    tcl = ["# Generated by eco/metal/map_patch.py from the patch netlist and the base layout's DEF",
           "set block [ord::get_db_block]",
           "proc pin {instance name} {",
           "    set inst [[ord::get_db_block] findInst $instance]",
           "    if {$inst eq \"NULL\"} { set inst [[ord::get_db_block] findInst [regsub -all {[][]} $instance {\\\\&}]] }",
           "    if {$inst eq \"NULL\"} { error \"no instance $instance\" }",
           "    set iterm [$inst findITerm $name]",
           "    if {$iterm eq \"NULL\"} { error \"no pin $name on $instance\" }",
           "    return $iterm",
           "}",
           "proc net {name} {",
           "    set net [[ord::get_db_block] findNet $name]",
           "    if {$net eq \"NULL\"} { set net [[ord::get_db_block] findNet [regsub -all {[][]} $name {\\\\&}]] }",
           "    if {$net eq \"NULL\"} { set net [odb::dbNet_create [ord::get_db_block] $name] }",
           "    $net setDoNotTouch 0",
           "    return $net",
           "}",
           "proc move {instance name net} {",
           "    set iterm [pin $instance $name]",
           "    set old [$iterm getNet]",
           "    if {$old ne \"NULL\"} { $old setDoNotTouch 0 }",
           "    [$iterm getInst] setDoNotTouch 0",
           "    $iterm disconnect",
           "    $iterm connect [net $net]",
           "}"]
    changed = set()
    losing = set()
    report = []

    def connect(instance, pin, net):
        old = pin_net.get((instance, pin))
        if old:
            changed.add(old)
            losing.add(old)
        changed.add(net)
        tcl.append(f"move {{{instance}}} {pin} {{{net}}}")

    # The tap of each register input: a net copy nearest its loads, of the wanted polarity or, through a
    # spare inverter, of the other, routed on M1 to M4 alone where any copy is
    tap_of = {}
    inverters = []
    used = set(assigned)
    for port, prefix in REGISTER_PORTS.items():
        loads = [centre(assigned[index]) for index in net_members.get(port, [])]
        if not loads:
            continue
        candidates = []
        copies = taps(register(prefix))
        if port in RESET_MASKED_COPIES:
            copies.append((pin_net[(register(RESET_MASKED_COPIES[port]), "D")], False))
        for net, inverted in copies:
            if not low(net):
                continue
            driver = next(name for name, pin in nets[net][0]
                          if name in components and directions[components[name][0]].get(pin) == "OUTPUT")
            cost = sum(distance(centre(driver), load) for load in loads)
            cost += 0 if wired_low(net) else 1000
            cost += 0 if inverted else 20
            candidates.append((cost, net, inverted, centre(driver)))
        if not candidates:
            raise MapError(f"{port}: no copy of {prefix} routed on M1 to M4 alone")
        cost, net, inverted, place = min(candidates)
        if inverted:
            tap_of[port] = net
            continue
        spare = min((distance(centroid(loads + [place]), centre(name)), name) for name in spares["INVx1_ASAP7_75t_R"]
                    if name not in used)[1]
        used.add(spare)
        tap_of[port] = f"metal_{port.replace('[', '_').replace(']', '')}"
        inverters.append((spare, net, tap_of[port]))
        report.append((f"inverter for {port}", "INVx1_ASAP7_75t_R", spare, centre(spare)))

    read_data_next = pin_net[(read_register, "D")]
    if not low(read_data_next):
        raise MapError(f"{read_data_next}: the read register's data net is routed above M4")
    tap_of["read_data_next"] = read_data_next
    tap_of["read_data_patched"] = "metal_read_data_13"
    connect(read_register, "D", "metal_read_data_13")

    # Layout net of every patch net: the taps, the spare register's own QN net, new nets for the rest
    layout_net = dict(tap_of)
    for index, (name, cell, pins) in enumerate(gates):
        if cell in SPARE_OF_CELL:
            layout_net[pins["QN"]] = pin_net[(assigned[index], "QN")]
    for net in net_members:
        if net not in layout_net:
            if net in ports:
                raise MapError(f"patch port {net} has no tap")
            layout_net[net] = "metal_" + net.strip("_")

    for index, (name, cell, pins) in enumerate(gates):
        spare = assigned[index]
        for pin, net in pins.items():
            if net == "clk":
                clock = pin_net.get((spare, pin), "")
                if not (clock == "clk" or clock.startswith("clknet")):
                    raise MapError(f"{spare}: clock pin on {clock}, not the clk tree")
                continue
            if cell in SPARE_OF_CELL and pin == "QN":
                changed.add(layout_net[net])
                continue
            connect(spare, pin, layout_net[net])
        report.append((name, cell, spare, centre(spare)))

    for spare, source, target in inverters:
        connect(spare, "A", source)
        connect(spare, "Y", target)

    # ID bits: each load of a bit's tie moves to the nearest tie of the new value
    for bit, new_cell in ID_CHANGES.items():
        found = [name for name in components if name.startswith(ID_TIE.format(bit=bit))]
        if len(found) != 1:
            raise MapError(f"ID bit {bit}: {len(found)} tie cells named {ID_TIE.format(bit=bit)}* in the layout")
        tie = found[0]
        old_net = pin_net.get((tie, TIE_OUTPUT[components[tie][0]]))
        if old_net is None:
            raise MapError(f"{tie} drives no net")
        loads = [(name, pin) for name, pin in nets[old_net][0] if name != tie]
        if not loads:
            raise MapError(f"{old_net}: the ID tie {tie} has no load")
        # The nearest tie of the new value that already drives a net on M1 to M4: another bit's own tie
        # (bit 0's high tie for bit 1) or a spare cluster's low tie. A spare tie with no net at all would
        # count as an added cell.
        here = centre(tie)
        output = TIE_OUTPUT[new_cell]
        choices = [(distance(here, centre(name)), pin_net[(name, output)], name) for name, (cell, place) in components.items()
                   if cell == new_cell and (name, output) in pin_net and wired_low(pin_net[(name, output)])]
        if not choices:
            raise MapError(f"ID bit {bit}: no {new_cell} drives a net on M1 to M4")
        length, new_net, new_tie = min(choices)
        for name, pin in loads:
            connect(name, pin, new_net)
        changed.add(old_net)
        report.append((f"ID bit {bit}", new_cell, new_tie, centre(new_tie)))

    upper = sorted(net for net in changed if net in nets and not wired_low(net))
    if upper and arguments.upper_taps == "none":
        raise MapError(f"{upper[0]}: a changed net is routed above M4")
    branches = []
    if arguments.upper_taps == "branch":
        # A branch only adds wire, so a net that also loses a pin here would keep a dangling piece.
        for net in upper:
            if net in losing:
                raise MapError(f"{net}: a net routed above M4 loses a pin, so it cannot keep its wiring")
            branches.append(net)
    for net in upper:
        how = "a branch added on M1 to M4" if net in branches else "routed again on M2 to M4"
        report.append((f"net {net}", f"routed above M4 in the base, {how}", "", None))

    with open(arguments.tcl, "w") as output:
        output.write("\n".join(tcl) + "\n")
    with open(arguments.nets, "w") as output:
        output.write("\n".join(sorted(changed)) + "\n")
    if arguments.branches:
        with open(arguments.branches, "w") as output:
            output.write("".join(f"{net}\n" for net in branches))
    elif branches:
        raise MapError("branch nets found but no --branches file to write them to")
    with open(arguments.report, "w") as output:
        for name, cell, spare, place in report:
            where = f"({place[0]:.1f}, {place[1]:.1f})" if place else ""
            output.write(f"{name} {cell} {spare} {where}\n")
    print(f"{len(gates)} patch cells on spares, {len(changed)} nets changed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except MapError as error:
        print(f"map_patch: {error}", file=sys.stderr)
        sys.exit(1)
