#!/usr/bin/env python3
"""Maps the metal revision's patch netlist onto the base layout's spare cells.

Reads the patch (the synthesized clip_status_patch), the base layout's DEF and the cell LEFs, picks a
spare for every gate and register, a tap for every input and the ID bits' new ties, and writes the
edits as an OpenROAD Tcl script with the list of nets whose wiring changes.

Spares are first taken by wire length, each gate at the mean of what it joins. The choice is then
judged by a rough delay estimate at the slow corner: the patch's paths from the base registers to the
flag's register and to the read data register, each tap's delay behind the base's own buffers, and the
delay a tap adds to the base's paths through its net. Annealing over the free spares lowers the
estimate, and a long net may take a spare BUFx4 (or, behind a tap of the other polarity, an INVx1) as a
repeater. The sign-off timing judges the result; the estimate only orders the choices.
"""

import argparse
import math
import random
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
# A rough delay estimate at the slow corner, used only to choose among spares and taps; the sign-off timing
# judges the result. A stage's delay is its cell's intrinsic delay plus its drive resistance times the load
# (wire at WIRE_CAP per um of the net's estimated length plus PIN_CAP per load), plus WIRE_RC times the square
# of the longest driver to load distance for the wire's own resistance. Values per cell kind (ps, ps/fF) were
# read off the release 1.6 metal revision's slow-corner paths; other cells scale with their drive strength.
WIRE_CAP = 0.16
PIN_CAP = 0.7
WIRE_RC = 0.002
STAGE_DELAY = {"INV": (25.0, 9.0), "BUF": (45.0, 9.0), "HB": (45.0, 9.0), "NAND2": (45.0, 10.0), "NOR2": (50.0, 11.0),
               "AND2": (65.0, 8.0), "OR2": (65.0, 8.0), "AO22": (70.0, 12.0), "DFF": (95.0, 10.0), "SDF": (95.0, 10.0)}
DEFAULT_STAGE = (55.0, 10.0)
# The mapping's annealing: weight of the patch's wire (ps per um) against the worst arrival, steps, seeds
# and temperatures (ps)
WIRE_WEIGHT = 0.05
ANNEAL_STEPS = 30000
ANNEAL_SEEDS = (1, 2, 3, 4)
ANNEAL_START = 100.0
ANNEAL_END = 0.5
# A repeater is taken only where it gains this much (ps) on the estimate
REPEATER_GAIN = 10.0
# The read data register's old input: its arrival at its driver's input (ps), read off the release 1.6 metal
# revision's slow-corner paths, and the weight of the delay a tap adds to the base's own paths through its net
READ_DATA_BEFORE = 580.0
SLOWDOWN_WEIGHT = 1.0
# Weight of the sum of the endpoints' arrivals, so that the one below the worst is pressed down as well
ENDPOINT_WEIGHT = 0.5
# A tap on a net routed above M4 (a branch of its own wiring) is taken only where it gains this much (ps)
UPPER_TAP_COST = 60.0
BUFFER = "BUFx4_ASAP7_75t_R"
INVERTER = "INVx1_ASAP7_75t_R"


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


def stage(cell, load, reach):
    """Estimated delay (ps) of a cell driving load fF to pins up to reach um away."""
    kind = re.match(r"^([A-Z]+\d*)", cell)
    intrinsic, resistance = DEFAULT_STAGE
    if kind:
        for prefix, values in STAGE_DELAY.items():
            if kind.group(1).startswith(prefix):
                intrinsic, resistance = values
                break
    strength = re.search(r"x(\d*)p?(\d*)_", cell)
    if strength and not cell.startswith(("DFF", "SDF")):
        whole, fraction = strength.groups()
        value = float(f"{whole or 0}.{fraction or 0}")
        resistance /= max(value, 0.33)
    return intrinsic + resistance * load + WIRE_RC * reach * reach


def net_load(points, loads):
    """Estimated load (fF) of a net through points (driver first) with a number of input pins."""
    if len(points) < 2:
        return PIN_CAP * loads
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    length = (max(xs) - min(xs) + max(ys) - min(ys)) * (1 + 0.1 * max(0, len(points) - 3) ** 0.5)
    return WIRE_CAP * length + PIN_CAP * loads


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

    # Tap candidates of each register input: the copies of its QN routed as allowed, each with its driver,
    # the estimated arrival at the driver's input, the net's pin places and its present load
    def driver_of(net):
        return next(name for name, pin in nets[net][0]
                    if name in components and directions[components[name][0]].get(pin) == "OUTPUT")

    def candidate(net, inverted, before):
        driver = driver_of(net)
        points = [centre(driver)] + [centre(name) for name, pin in nets[net][0]
                                     if name in components and name != driver]
        present = net_load(points, len(points) - 1)
        reach = max((distance(points[0], point) for point in points[1:]), default=0.0)
        after = before + stage(components[driver][0], present, reach)
        return {"net": net, "inverted": inverted, "driver": driver, "before": before, "after": after,
                "points": points, "load": present, "upper": not wired_low(net), "fixed": False}

    def copies_of(port, prefix):
        found = []
        frontier = [(pin_net[(register(prefix), "QN")], True, 0.0)]
        seen = set()
        while frontier:
            net, inverted, before = frontier.pop()
            if not net or net in seen:
                continue
            seen.add(net)
            entry = candidate(net, inverted, before)
            if low(net):
                found.append(entry)
            for name, pin in nets[net][0]:
                if name == "PIN" or name not in components or pin != "A":
                    continue
                cell = components[name][0]
                if re.match(r"^(BUF|HB)", cell):
                    frontier.append((pin_net.get((name, "Y")), inverted, entry["after"]))
                elif re.match(r"^INV", cell):
                    frontier.append((pin_net.get((name, "Y")), not inverted, entry["after"]))
        if port in RESET_MASKED_COPIES:
            net = pin_net[(register(RESET_MASKED_COPIES[port]), "D")]
            if low(net):
                # Its driver's input arrival is not traced; one stage after the register's own QN
                found.append(candidate(net, False, found[0]["after"] if found else 0.0))
        if not found:
            raise MapError(f"{port}: no copy of {prefix} routed on M1 to M4 alone")
        return found

    tap_candidates = {port: copies_of(port, prefix) for port, prefix in REGISTER_PORTS.items() if net_members.get(port)}
    # A long net may take a spare as a repeater: a BUFx4 where the polarity is kept, an INVx1 behind a tap
    # of the other polarity. Each repeater place is a spare's; which spare is free is settled at the end.
    repeater_places = {kind: [centre(name) for name in spares[kind]] for kind in (BUFFER, INVERTER)}
    for entry in (entry for entries in tap_candidates.values() for entry in entries):
        kind = BUFFER if entry["inverted"] else INVERTER
        entry["attach"] = [min(distance(place, point) for point in entry["points"]) for place in repeater_places[kind]]
    tap_cache = {}
    drive_cache = {}

    def drive(cell, place, loads):
        """A patch gate's output net: (delay from its inputs to its loads, wire, repeater place or None)."""
        key = (cell, place, loads)
        if key not in drive_cache:
            reach = max((distance(place, load) for load in loads), default=0.0)
            wire = sum(distance(place, load) for load in loads)
            best = (stage(cell, net_load([place] + list(loads), len(loads)), reach), wire, None)
            if loads:
                for repeater in repeater_places[BUFFER]:
                    delay = stage(cell, net_load([place, repeater], 1), distance(place, repeater)) + stage(
                        BUFFER, net_load([repeater] + list(loads), len(loads)),
                        max(distance(repeater, load) for load in loads))
                    if delay < best[0] - REPEATER_GAIN:
                        best = (delay, distance(place, repeater) + sum(distance(repeater, load) for load in loads),
                                repeater)
            drive_cache[key] = best
        return drive_cache[key]

    def tap_timing(port, loads, free=None):
        """The best tap of a port for loads at the given places: (estimated arrival, added wire, candidate,
        repeater place or None). A copy of the other polarity needs an INVx1 repeater; one of the wanted
        polarity may take a BUFx4. A net above M4 needs a branch, and counts UPPER_TAP_COST more."""
        key = (port, loads)
        if free is None and key in tap_cache:
            return tap_cache[key]
        best = None
        for entry in tap_candidates[port]:
            points = entry["points"]
            driver = components[entry["driver"]][0]
            options = []
            if entry["inverted"]:
                added = sum(min(distance(load, point) for point in points) for load in loads)
                reach = max([distance(points[0], point) for point in points[1:] + list(loads)])
                driven = entry["before"] + stage(driver, entry["load"] + WIRE_CAP * added + PIN_CAP * len(loads), reach)
                options.append((driven, driven, added, None))
            kind = BUFFER if entry["inverted"] else INVERTER
            for name, repeater, attach in zip(spares[kind] if not entry["fixed"] else [], repeater_places[kind],
                                              entry["attach"]):
                if free is not None and name not in free:
                    continue
                reach = max([distance(points[0], point) for point in points[1:]] + [distance(points[0], repeater)])
                driven = entry["before"] + stage(driver, entry["load"] + WIRE_CAP * attach + PIN_CAP, reach)
                arrival = driven + stage(kind, net_load([repeater] + list(loads), len(loads)),
                                         max(distance(repeater, load) for load in loads))
                if entry["inverted"]:
                    arrival += REPEATER_GAIN
                options.append((arrival, driven, attach + sum(distance(repeater, load) for load in loads), repeater))
            for arrival, driven, added, repeater in options:
                # The tap's load slows the base's own paths through the net as well
                slowdown = driven - entry["after"]
                score = (round(arrival + SLOWDOWN_WEIGHT * slowdown + (UPPER_TAP_COST if entry["upper"] else 0.0), 1),
                         added)
                if best is None or score < best[0]:
                    best = (score, arrival, added, entry, repeater, slowdown)
        if free is not None:
            return best[1:]
        tap_cache[key] = best[1:]
        return tap_cache[key]

    # The read data register's old input joins the read term's OR2; the base's read logic arrives late
    read_data_next = pin_net[(read_register, "D")]
    if not low(read_data_next):
        raise MapError(f"{read_data_next}: the read register's data net is routed above M4")
    tap_candidates["read_data_next"] = [candidate(read_data_next, True, READ_DATA_BEFORE)]
    tap_candidates["read_data_next"][0].update(attach=[], fixed=True)

    # The patch's nets in order: each gate's output net, its loads, and the gates in an order where every
    # gate comes after the gates that drive it (the register's QN starts a path)
    output_of = {}
    for index, (name, cell, pins) in enumerate(gates):
        for pin, net in pins.items():
            if directions[SPARE_OF_CELL.get(cell, cell)].get(pin) == "OUTPUT":
                output_of[index] = net
    driven_by = {net: index for index, net in output_of.items()}
    order = []
    placed = set()
    while len(order) < len(gates):
        progress = False
        for index, (name, cell, pins) in enumerate(gates):
            if index in placed:
                continue
            inputs = [net for pin, net in pins.items() if net != "clk" and net != output_of[index]]
            if cell in SPARE_OF_CELL or all(driven_by.get(net) in placed or net not in driven_by
                                            or gates[driven_by[net]][1] in SPARE_OF_CELL for net in inputs):
                order.append(index)
                placed.add(index)
                progress = True
        if not progress:
            raise MapError("the patch has a loop without a register")
    endpoints = {"read_data_patched": centre(read_register)}
    for index, (name, cell, pins) in enumerate(gates):
        if cell in SPARE_OF_CELL:
            endpoints[pins["D"]] = None

    def estimate(places, trace=None):
        """Estimated worst arrival at the flag's and the read register's inputs, and the patch's wire; with
        trace, a dict, the estimated arrival of every patch net and its repeater place are left in it."""
        arrival = {}
        repeaters = {}
        wire = slowed = 0.0
        for port in tap_candidates:
            loads = tuple(sorted(places[index] for index in set(net_members[port])))
            time, added, entry, repeaters[port], slowdown = tap_timing(port, loads)
            arrival[port] = time
            wire += added
            slowed += slowdown
        worst = total = 0.0
        for index in order:
            name, cell, pins = gates[index]
            net = output_of[index]
            if cell in SPARE_OF_CELL:
                start = 0.0
            else:
                start = max(arrival[other] for pin, other in pins.items() if other not in ("clk", net))
            loads = [places[other] for other in net_members[net] if other != index]
            if net == "read_data_patched":
                loads.append(endpoints[net])
            if cell in SPARE_OF_CELL or net == "read_data_patched":
                # The register's QN net is its own and the read term's output goes to the read register: no
                # repeater on either
                reach = max((distance(places[index], load) for load in loads), default=0.0)
                kind = SPARE_OF_CELL.get(cell, cell)
                delay, added, repeaters[net] = stage(kind, net_load([places[index]] + loads, len(loads)), reach), \
                    sum(distance(places[index], load) for load in loads), None
            else:
                delay, added, repeaters[net] = drive(cell, places[index], tuple(sorted(loads)))
            arrival[net] = start + delay
            wire += added
            if net in endpoints:
                worst = max(worst, arrival[net])
                total += arrival[net]
        if trace is not None:
            trace.update(arrival)
            trace["repeaters"] = repeaters
        return round(worst, 1), round(wire, 1), round(slowed, 1), round(total, 1)

    # Annealing over the spares from the wire-length choice, once for each of a few fixed seeds (so the
    # mapping repeats), keeping the best seen: a gate moves to a free spare of its kind, in the cluster of a
    # gate it joins or anywhere. The cost is the estimated worst arrival, with weights on the other
    # endpoint's arrival, the patch's wire and the delay added to the base's paths. Then single moves while
    # any still lowers the cost.
    def cost(score):
        return score[0] + WIRE_WEIGHT * score[1] + SLOWDOWN_WEIGHT * score[2] + ENDPOINT_WEIGHT * score[3]

    kinds = [SPARE_OF_CELL.get(cell, cell) for name, cell, pins in gates]
    allowed = {index: [spare for spare in spares[kinds[index]]
                       if gates[index][1] not in SPARE_OF_CELL or wired_low(pin_net[(spare, "QN")])]
               for index in range(len(gates))}
    neighbours = {index: sorted({other for pin, net in gates[index][2].items() if net != "clk"
                                 for other in net_members[net] if other != index}) for index in range(len(gates))}
    cluster_of = {spare: SPARE_NAME.match(spare).group(1) for kind in spares for spare in spares[kind]}
    before_refinement = estimate([centre(name) for name in assigned])
    start_assigned = list(assigned)
    best = before_refinement
    best_assigned = list(assigned)
    for seed in ANNEAL_SEEDS:
        assigned = list(start_assigned)
        places = [centre(name) for name in assigned]
        current = before_refinement
        taken = set(assigned)
        draw = random.Random(seed)
        steps = ANNEAL_STEPS
        for step in range(steps):
            temperature = ANNEAL_START * (ANNEAL_END / ANNEAL_START) ** (step / steps)
            index = draw.randrange(len(gates))
            free = [spare for spare in allowed[index] if spare not in taken]
            if not free:
                continue
            if neighbours[index] and draw.random() < 0.7:
                near = cluster_of[assigned[draw.choice(neighbours[index])]]
                local = [spare for spare in free if cluster_of[spare] == near]
                free = local or free
            spare = draw.choice(free)
            old = places[index]
            places[index] = centre(spare)
            score = estimate(places)
            change = cost(score) - cost(current)
            if change <= 0 or draw.random() < math.exp(-change / temperature):
                taken.discard(assigned[index])
                taken.add(spare)
                assigned[index] = spare
                current = score
                if cost(score) < cost(best):
                    best, best_assigned = score, list(assigned)
            else:
                places[index] = old
    assigned = best_assigned
    places = [centre(name) for name in assigned]
    taken = set(assigned)
    for _ in range(40):
        improved = False
        for index in range(len(gates)):
            choice = None
            for spare in allowed[index]:
                if spare in taken:
                    continue
                old = places[index]
                places[index] = centre(spare)
                score = estimate(places)
                places[index] = old
                if cost(score) < cost(best):
                    best, choice = score, spare
            if choice:
                taken.discard(assigned[index])
                taken.add(choice)
                assigned[index] = choice
                places[index] = centre(choice)
                improved = True
        if not improved:
            break
    # The estimated worst path, from its endpoint back through each gate's latest input
    arrival = {}
    estimate([centre(name) for name in assigned], arrival)
    net = max((net for net in endpoints if net in arrival), key=lambda net: arrival[net])
    path = []
    while net in driven_by and gates[driven_by[net]][1] not in SPARE_OF_CELL:
        index = driven_by[net]
        path.append(f"{assigned[index]} {arrival[net]:.0f}")
        net = max((other for pin, other in gates[index][2].items() if other not in ("clk", net)),
                  key=lambda other: arrival[other])
    path.append(f"{net} {arrival[net]:.0f}")
    print("estimated worst path: " + " <- ".join(path))
    print("estimated arrival at " + ", ".join(f"{net} {arrival[net]:.0f} ps" for net in sorted(endpoints)))
    print(f"estimated worst arrival {before_refinement[0]:.0f} ps by wire length, {best[0]:.0f} ps after the timing "
          f"moves; patch wire {before_refinement[1]:.0f} um, then {best[1]:.0f} um; delay added to the base's paths "
          f"through the taps {before_refinement[2]:.0f} ps, then {best[2]:.0f} ps")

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

    # The tap of each register input and the repeaters: the copy with the earliest estimated arrival at its
    # loads, routed on M1 to M4 alone where any copy is, and for each repeater the free spare of its kind
    # nearest the place the estimate took
    final = {}
    estimate([centre(name) for name in assigned], final)
    tap_of = {}
    repeaters = []
    used = set(assigned)

    def repeater_spare(kind, place, source, target, purpose, delay=None):
        """The free spare of a kind at the place the estimate took or, where that one is taken, the free one
        with the least estimated delay (delay(place)) or else the nearest."""
        free = [name for name in spares[kind] if name not in used]
        if delay is None:
            spare = min((distance(place, centre(name)), name) for name in free)[1]
        else:
            spare = min((round(delay(centre(name)), 1), distance(place, centre(name)), name) for name in free)[2]
        used.add(spare)
        repeaters.append((spare, source, target))
        report.append((purpose, kind, spare, centre(spare)))

    for port in sorted((port for port in REGISTER_PORTS if port in tap_candidates), key=lambda port: -final[port]):
        loads = tuple(sorted(centre(assigned[index]) for index in set(net_members[port])))
        time, added, entry, place, slowdown = tap_timing(port, loads)
        if place is not None and not any(distance(place, centre(name)) == 0 and name not in used
                                         for name in spares[BUFFER if entry["inverted"] else INVERTER]):
            # The repeater's spare is taken: the best tap again over the free spares
            time, added, entry, place, slowdown = tap_timing(
                port, loads, {name for kind in (BUFFER, INVERTER) for name in spares[kind] if name not in used})
        if place is None:
            tap_of[port] = entry["net"]
            continue
        tap_of[port] = f"metal_{port.replace('[', '_').replace(']', '')}"
        kind = BUFFER if entry["inverted"] else INVERTER
        purpose = "buffer" if entry["inverted"] else "inverter"
        repeater_spare(kind, place, entry["net"], tap_of[port], f"{purpose} for {port}")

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
    # A gate output with a repeater: the gate drives its net, the repeater its loads' net
    load_net = dict(layout_net)
    for net, place in sorted(final["repeaters"].items(), key=lambda item: -final[item[0]]):
        if place is not None and net in driven_by:
            index = driven_by[net]
            here = centre(assigned[index])
            loads = [centre(assigned[other]) for other in net_members[net] if other != index]

            def delay(repeater):
                return stage(gates[index][1], net_load([here, repeater], 1), distance(here, repeater)) + stage(
                    BUFFER, net_load([repeater] + loads, len(loads)), max(distance(repeater, load) for load in loads))
            load_net[net] = layout_net[net] + "_repeated"
            repeater_spare(BUFFER, place, layout_net[net], load_net[net], f"buffer for {net}", delay)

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
            output = directions[SPARE_OF_CELL.get(cell, cell)].get(pin) == "OUTPUT"
            connect(spare, pin, layout_net[net] if output else load_net[net])
        report.append((name, cell, spare, centre(spare)))

    for spare, source, target in repeaters:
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
