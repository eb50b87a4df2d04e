#!/usr/bin/env python3
"""Holds a placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict, deque

from outline import outline

UTILIZATION_TOLERANCE = 0.03
ASPECT = 1.6
ASPECT_TOLERANCE = 0.1
SOUTH_FREE_FROM = 160.0
NARROWEST_ROWS = 14.0
M7_SHARE = 1 / 3
MAX_SCAN_ENABLE_FANOUT = 64
UNIT_REACH = 60.0
NORTH_WRAPPERS = ("u_user_map", "u_twiddle", "u_work_a", "u_outgoing")
SOUTH_WRAPPERS = ("u_incoming", "u_work_b")
FOREIGN_INPUTS = {"clk": ("rst_n", "hresetn", "ahb_*"), "hclk": ("rst_n", "sym_*", "smp_*")}
INTERFACES = {
    "symbol input": ("sym_*",),
    "sample output": ("smp_*",),
    "AHB-Lite": ("ahb_*",),
    "clocks and resets": ("clk", "rst_n", "hclk", "hresetn"),
    "test": ("test_mode", "scan_en", "scan_in*", "scan_out*"),
}


def read_config(path, settings=None):
    """The flow's exported settings, as make reads them: a file may set a few and include another."""
    settings = {} if settings is None else settings
    for line in open(path):
        included = re.match(r"\s*-?include\s+.*?([\w.]+\.mk)\s*$", line)
        if included:
            read_config(os.path.join(os.path.dirname(path), included.group(1)), settings)
            continue
        match = re.match(r"\s*(?:override\s+)?export\s+(\w+)\s*(\??)=\s*(.*?)\s*$", line)
        if match and not (match.group(2) and match.group(1) in settings):
            settings[match.group(1)] = match.group(3)
    return settings


def read_lefs(paths):
    masters = {}
    name = None
    for path in paths:
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return [entry for entry in match.group(1).split(";") if entry.strip()] if match else []


def read_def(path):
    text = open(path).read().replace("\\", "")
    layout = {"units": float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    scale = layout["units"]
    die = [int(value) / scale for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    layout["die"] = die
    layout["components"] = {}
    for entry in section(text, "COMPONENTS"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)) if place else None
        layout["components"][match.group(1)] = (match.group(2), location)
    layout["pins"] = {}
    for entry in section(text, "PINS"):
        name = re.match(r"\s*-\s+(\S+)", entry).group(1)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if place and "USE SIGNAL" in entry:
            layout["pins"][name] = (int(place.group(1)) / scale, int(place.group(2)) / scale, layer.group(1) if layer else "")
    layout["blockages"] = []
    for entry in section(text, "BLOCKAGES"):
        box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        layer = re.search(r"LAYER (\S+)", entry)
        kind = layer.group(1) if layer else "PLACEMENT"
        layout["blockages"].append((kind, [int(value) / scale for value in box.groups()]))
    layout["nets"] = {}
    for entry in section(text, "NETS"):
        name = re.match(r"\s*-\s+(\S+)", entry).group(1)
        layout["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
    return layout


def box_of(component, masters):
    master, location = component
    width, height = masters[master]["size"]
    x, y, orientation = location
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


class Checks:
    def __init__(self):
        self.failed = 0

    def judge(self, name, passed, detail):
        print("%s %s: %s" % ("PASS" if passed else "FAIL", name, detail))
        self.failed += not passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--global-placement", action="store_true",
                        help="the placed DEF is not legalized yet, so the halos are not judged")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    options = parser.parse_args()

    settings = read_config(options.config)
    lefs = [os.path.join(options.platform, "lef", name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x64.lef", "fakeram7_256x32.lef")]
    masters = read_lefs(lefs)
    floorplan = read_def(options.floorplan)
    placed = read_def(options.placed)
    checks = Checks()

    # Outline
    core, expected_die = outline(float(settings["OUTLINE_CELL_AREA"]), float(settings["OUTLINE_UTILIZATION"]),
                                 float(settings["OUTLINE_ASPECT"]), float(settings["OUTLINE_MARGIN"]))
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    die = placed["die"]
    checks.judge("die", all(abs(a - b) < 0.0005 for a, b in zip(die, expected_die)),
                 "%s um, %.0f um2" % (die, (die[2] - die[0]) * (die[3] - die[1])))
    aspect = core_width / core_height
    checks.judge("aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE, "core %.2f x %.2f um, %.2f:1" % (core_width, core_height, aspect))
    area = 0.0
    for master, location in floorplan["components"].values():
        if "WELLTAP" not in masters[master]["class"] and not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            area += masters[master]["size"][0] * masters[master]["size"][1]
    utilization = area / (core_width * core_height)
    target = float(settings["OUTLINE_UTILIZATION"])
    width = (area / target * ASPECT) ** 0.5
    checks.judge("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 "%.1f%% at the floorplan (cells and macros %.0f um2 in %.0f um2; %.0f%% at %.1f:1 is a core of %.1f x %.1f um)" % (
                     100 * utilization, area, core_width * core_height, 100 * target, ASPECT, width, width / ASPECT))

    # Macros
    macros = {}
    for name, component in placed["components"].items():
        if masters[component[0]]["class"].startswith("BLOCK"):
            macros[name] = (component, box_of(component, masters) if component[1] else None)
    checks.judge("macro count", len(macros) == 17, "%d SRAM macros" % len(macros))
    middle = (core[1] + core[3]) / 2
    for name, (component, box) in sorted(macros.items()):
        wrapper = re.split(r"[./]", name)[0]
        if box is None:
            checks.judge("macro " + wrapper, False, "not placed")
            continue
        inside = core[0] - 1e-3 <= box[0] and core[1] - 1e-3 <= box[1] and box[2] <= core[2] + 1e-3 and box[3] <= core[3] + 1e-3
        overlaps = [other for other, (_, other_box) in macros.items() if other != name and other_box
                    and box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]]
        north = (box[1] + box[3]) / 2 > middle
        orientation = component[1][2]
        if wrapper.startswith(NORTH_WRAPPERS):
            placed_right = north and orientation in ("N", "FN")
            expected = "north half, R0 or MY"
        elif wrapper.startswith(SOUTH_WRAPPERS):
            placed_right = not north and orientation in ("S", "FS") and box[2] <= core[0] + SOUTH_FREE_FROM + 1e-3
            expected = "south row, MX or R180, west of %.0f um" % SOUTH_FREE_FROM
        else:
            placed_right, expected = False, "a known wrapper"
        checks.judge("macro " + wrapper, inside and not overlaps and placed_right,
                     "at (%.2f, %.2f) %s; expected %s%s%s" % (box[0], box[1], orientation, expected,
                                                              "" if inside else "; outside the core",
                                                              "; overlaps " + " ".join(overlaps) if overlaps else ""))
    south_east = [name for name, (_, box) in macros.items() if box and box[1] < core[1] + 1 and box[2] > core[0] + SOUTH_FREE_FROM]
    checks.judge("ECO edge", not south_east, "no macro on the south edge east of %.0f um%s" % (SOUTH_FREE_FROM, ": " + " ".join(south_east) if south_east else ""))

    # Keep-outs: the row halo around each macro, and a placement blockage in every gap too narrow for tapped rows
    halo_x, halo_y = float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"])
    intruders = []
    for name, component in placed["components"].items():
        if name in macros or component[1] is None or masters[component[0]]["class"].startswith("BLOCK"):
            continue
        cell = box_of(component, masters)
        for macro, (_, box) in macros.items():
            if cell[0] < box[2] + halo_x and box[0] - halo_x < cell[2] and cell[1] < box[3] + halo_y and box[1] - halo_y < cell[3]:
                intruders.append(name)
                break
    if options.global_placement:
        print("SKIP halos: cells are not legalized into rows before detailed placement (%d within the halos now)" % len(intruders))
    else:
        checks.judge("halos", not intruders, "%d cells within %.1f x %.1f um of a macro%s" % (
            len(intruders), halo_x, halo_y, ": " + " ".join(intruders[:5]) if intruders else ""))
    narrowest = NARROWEST_ROWS + 2 * halo_x
    placement_blockages = [box for kind, box in placed["blockages"] if kind == "PLACEMENT"]
    open_gaps = []
    for name, (_, box) in macros.items():
        east = min([other_box[0] for other, (_, other_box) in macros.items()
                    if other_box[0] >= box[2] - 1e-3 and other_box[1] < box[3] and box[1] < other_box[3]] + [core[2]])
        gap = east - box[2]
        if 1e-3 < gap < narrowest - 1e-3 and not any(b[0] <= box[2] + 1e-3 and b[2] >= east - 1e-3 for b in placement_blockages):
            open_gaps.append("%s (%.2f um)" % (name, gap))
    checks.judge("channels", not open_gaps, "every gap under %.0f um is blocked%s" % (narrowest, ": " + " ".join(open_gaps) if open_gaps else ""))

    # Pins by interface and edge
    die_x0, die_y0, die_x1, die_y1 = die
    south_row_top = max([box[3] for _, box in macros.values() if box and (box[1] + box[3]) / 2 < middle] + [core[1]])
    north_row_bottom = min([box[1] for name, (_, box) in macros.items() if box and box[3] > core[3] - 1] + [core[3]])
    for interface, patterns in INTERFACES.items():
        names = [name for name in placed["pins"] if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        wrong = []
        for name in names:
            x, y, layer = placed["pins"][name]
            if interface == "symbol input":
                right = abs(x - die_x0) < 1 and south_row_top < y < north_row_bottom
            elif interface == "sample output":
                right = abs(x - die_x1) < 1 and y < (die_y0 + die_y1) / 2
            elif interface == "AHB-Lite":
                right = abs(y - die_y1) < 1 and x < (die_x0 + die_x1) / 2
            elif interface == "clocks and resets":
                right = abs(y - die_y1) < 1 and abs(x - (die_x0 + die_x1) / 2) < 0.15 * (die_x1 - die_x0)
            else:
                right = abs(y - die_y1) < 1 and x > (die_x0 + die_x1) / 2
            if not right:
                wrong.append(name)
        checks.judge("pins " + interface, names and not wrong, "%d pins%s" % (len(names), ", misplaced: " + " ".join(wrong[:6]) if wrong else ""))

    # Units at their interfaces: the input stage beside sym_*, the output reorder within reach of the sample
    # output pins on the east edge and of their place on the south edge's east half after the ECO
    def registers(unit):
        return [box_of(component, masters) for name, component in placed["components"].items()
                if name.startswith(unit + ".") and component[1] and re.match(r"(SDF|DFF)", component[0])]

    def centre(box):
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    def nearest(point, pins):
        return min(((point[0] - x) ** 2 + (point[1] - y) ** 2) ** 0.5 for x, y in pins) if pins else float("inf")

    sym_pins = [(x, y) for name, (x, y, _) in placed["pins"].items() if name.startswith("sym_")]
    smp_pins = [(x, y) for name, (x, y, _) in placed["pins"].items() if name.startswith("smp_")]
    input_far = max([nearest(centre(box), sym_pins) for box in registers("u_input")] or [float("inf")])
    checks.judge("input stage", input_far <= UNIT_REACH, "registers within %.0f um of a sym_* pin" % input_far)
    output_far = max([max(nearest(centre(box), smp_pins), centre(box)[1] - die_y0,
                          (die_x0 + die_x1) / 2 - centre(box)[0]) for box in registers("u_output")] or [float("inf")])
    checks.judge("output reorder", output_far <= UNIT_REACH,
                 "registers within %.0f um of the smp_* pins and of the south edge's east half" % output_far)

    # Routing layers, and the M7 tracks kept for the branch sample buses
    layers = ["M%d" % level for level in range(1, 8)]
    low, high = settings.get("MIN_ROUTING_LAYER", ""), settings.get("MAX_ROUTING_LAYER", "")
    pin_layers = {layer for _, _, layer in placed["pins"].values()}
    checks.judge("routing layers", low in layers and high == "M7" and pin_layers <= set(layers),
                 "signals on %s to %s, pins on %s" % (low, high, " ".join(sorted(pin_layers))))
    bands = sorted(box for kind, box in placed["blockages"] if kind == "M7" and box[1] <= core[1] and box[3] >= core[3])
    covered, reach = 0.0, core[0]
    for box in bands:
        start, end = max(box[0], reach, core[0]), min(box[2], core[2])
        covered += max(0.0, end - start)
        reach = max(reach, end)
    mouths = []
    channel = float(settings["MACRO_CHANNEL"])
    for name, (component, box) in macros.items():
        pins_west = component[1][2] in ("N", "FS")
        mouths.append((box[0] - channel, box[0]) if pins_west else (box[2], box[2] + channel))
    blocked_mouths = sorted({"%.1f-%.1f" % mouth for mouth in mouths for box in bands if box[0] < mouth[1] and mouth[0] < box[2]})
    checks.judge("M7 bands", covered >= M7_SHARE * core_width - 0.5 and not blocked_mouths,
                 "%.1f of %.1f um of the core width in %d full-height bands%s" % (
                     covered, core_width, len(bands), "; over channel mouths " + " ".join(blocked_mouths) if blocked_mouths else ""))

    # Scan chains
    nets = placed["nets"]
    components = placed["components"]
    net_of = {}
    for net, connections in nets.items():
        for connection in connections:
            net_of[connection] = net

    def direction(instance, pin):
        return masters[components[instance][0]]["pins"].get(pin, "INPUT")

    def driver(net):
        for instance, pin in nets.get(net, []):
            if instance == "PIN" or direction(instance, pin) == "OUTPUT":
                return instance, pin
        return None, None

    clock_of_net = {}

    def clock_port(net):
        start = net
        while net and net not in clock_of_net:
            instance, pin = driver(net)
            if instance is None or instance == "PIN":
                clock_of_net[start] = pin
                return pin
            master = components[instance][0]
            if master.startswith("ICG"):
                net = net_of.get((instance, "CLK"))
            elif re.match(r"(CK)?(BUF|INV)|HB", master):
                net = net_of.get((instance, "A"))
            else:
                return None
        clock_of_net[start] = clock_of_net.get(net)
        return clock_of_net[start]

    def first_stage(flop, clock):
        frontier = [net_of.get((flop, "D"))]
        for _ in range(4):
            following = []
            while frontier:
                net = frontier.pop()
                for instance, pin in nets.get(net, []):
                    if instance == "PIN":
                        if any(fnmatch.fnmatchcase(pin, pattern) for pattern in FOREIGN_INPUTS[clock]):
                            return True
                        continue
                    if direction(instance, pin) != "OUTPUT":
                        continue
                    master = components[instance][0]
                    if masters[master]["class"].startswith("BLOCK"):
                        continue
                    if re.match(r"(SDF|DFF)", master):
                        if master.startswith("DFFASR") or clock_port(net_of.get((instance, "CLK"))) != clock:
                            return True
                        continue
                    inputs = [net_of[(instance, other)] for other, kind in masters[master]["pins"].items()
                              if kind == "INPUT" and (instance, other) in net_of]
                    if re.match(r"(CK)?(BUF|INV)|HB", master):
                        frontier += inputs
                    else:
                        following += inputs
            frontier = following
        return False

    def reachable(net):
        """Scan inputs and output ports that a net reaches through buffers and inverters."""
        found, ports, queue, seen = [], [], deque([net]), set()
        while queue:
            current = queue.popleft()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in nets.get(current, []):
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        ports.append(pin)
                elif pin == "SI":
                    found.append(instance)
                elif pin == "A" and re.match(r"(CK)?(BUF|INV)|HB", components[instance][0]):
                    queue.append(net_of.get((instance, "Y")))
        return found, ports

    scan_flops = {name for name, (master, _) in components.items() if master.startswith("SDFH")}
    chains, problems, visited = {}, [], set()
    for index in range(int(settings["SCAN_CHAINS_CLK"]) + int(settings["SCAN_CHAINS_HCLK"])):
        port = "scan_in[%d]" % index
        net = port if port in nets else None
        chain = []
        while net:
            flops, ports = reachable(net)
            flops = [flop for flop in flops if flop not in chain]
            if ports and not flops:
                if ports != ["scan_out[%d]" % index]:
                    problems.append("%s ends on %s" % (port, " ".join(ports)))
                break
            if len(flops) != 1:
                problems.append("%s forks or breaks after %d flops" % (port, len(chain)))
                break
            chain.append(flops[0])
            net = net_of.get((flops[0], "QN"))
        chains[index] = chain
        visited.update(chain)
    clocks = defaultdict(list)
    for index, chain in chains.items():
        if not chain:
            problems.append("chain %d has no flops" % index)
            continue
        chain_clocks = {clock_port(net_of.get((flop, "CLK"))) for flop in chain}
        if len(chain_clocks) != 1:
            problems.append("chain %d mixes clocks %s" % (index, chain_clocks))
            continue
        clock = chain_clocks.pop()
        clocks[clock].append(len(chain))
        if chain and first_stage(chain[-1], clock):
            problems.append("chain %d ends on a synchronizer's first stage %s" % (index, chain[-1]))
    for clock, count in (("clk", int(settings["SCAN_CHAINS_CLK"])), ("hclk", int(settings["SCAN_CHAINS_HCLK"]))):
        lengths = clocks.get(clock, [])
        if len(lengths) != count or max(lengths) - min(lengths) > 1:
            problems.append("%s has chains of %s, expected %d balanced within one flop" % (clock, lengths, count))
    missing = scan_flops - visited
    if missing:
        problems.append("%d scan flops on no chain, such as %s" % (len(missing), sorted(missing)[0]))
    checks.judge("scan chains", not problems, "; ".join(problems) if problems else "%s" % dict((clock, lengths) for clock, lengths in clocks.items()))

    se_pins, widest, queue, seen = 0, 0, deque(["scan_en"]), set()
    while queue:
        net = queue.popleft()
        if net in seen or net not in nets:
            continue
        seen.add(net)
        loads = [(instance, pin) for instance, pin in nets[net] if instance != "PIN" and direction(instance, pin) != "OUTPUT"]
        widest = max(widest, len(loads))
        for instance, pin in loads:
            if pin == "SE":
                se_pins += 1
            elif pin == "A" and re.match(r"(CK)?(BUF|INV)|HB", components[instance][0]):
                queue.append(net_of.get((instance, "Y")))
    checks.judge("scan enable tree", se_pins >= len(scan_flops) and widest <= MAX_SCAN_ENABLE_FANOUT,
                 "%d SE pins through %d nets, widest fanout %d" % (se_pins, len(seen), widest))

    print("%d checks failed" % checks.failed if checks.failed else "all checks passed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
