"""Picks short signal nets of a routed DEF and removes their wiring, as a stand-in for changed nets."""

import argparse
import hashlib
import sys

import def_nets

SKIPPED_PINS = {"CLK", "GCLK", "SE", "SI"}


def wiring_box(items):
    xs, ys = [], []
    for _, text in items:
        words = text.split()
        if words[0] in ("wire", "rect"):
            xs += [int(words[1]), int(words[3])]
            ys += [int(words[2]), int(words[4])]
        elif words[0] == "via":
            xs.append(int(words[3]))
            ys.append(int(words[4]))
    return min(xs), min(ys), max(xs), max(ys)


def add_blockages(lines, box, layers):
    """A copy of the DEF with routing blockages over the box on the given layers."""
    section = def_nets.find_section(lines, "BLOCKAGES", required=False)
    x_min, y_min, x_max, y_max = box
    rows = [f"    - LAYER {layer} RECT ( {x_min} {y_min} ) ( {x_max} {y_max} ) ;\n" for layer in layers]
    if section is None:
        index = def_nets.find_section(lines, "SPECIALNETS")[0]
        return lines[:index] + [f"BLOCKAGES {len(rows)} ;\n"] + rows + ["END BLOCKAGES\n"] + lines[index:]
    start, _ = section
    count = int(lines[start].split()[1])
    return lines[:start] + [f"BLOCKAGES {count + len(rows)} ;\n"] + rows + lines[start + 1:]


def candidate_group(name, wiring, prefixes, layers):
    if wiring.attributes.get("USE") != "SIGNAL" or "NONDEFAULTRULE" in wiring.attributes:
        return None
    if wiring.wiring_types != ["ROUTED"] or not wiring.items or name.startswith("scan"):
        return None
    if len(wiring.connections) != 2:
        return None
    for connection in wiring.connections:
        if connection[0] == "PIN" or len(connection) != 2 or connection[1] in SKIPPED_PINS:
            return None
    if any(layer not in layers for layer, _ in wiring.items):
        return None
    for group, prefix in enumerate(prefixes):
        if any(connection[0].startswith(prefix + ".") for connection in wiring.connections):
            return group
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the via definitions")
    parser.add_argument("--prefix", action="append", required=True, help="instance name prefix of a group")
    parser.add_argument("--count", type=int, default=25)
    parser.add_argument("--max-span", type=float, default=10.0, help="largest half perimeter of the wiring (um)")
    parser.add_argument("--layers", nargs="+", default=["M1", "M2", "M3", "M4", "V1", "V2", "V3"])
    parser.add_argument("--nets", required=True, help="list of the picked nets, written")
    parser.add_argument("--output", required=True, help="DEF with their wiring removed, written")
    parser.add_argument("--blocked-output", help="the same DEF with the first net's pins blocked, written")
    parser.add_argument("--blocked-layers", nargs="+", default=["M1", "M2", "M3", "M4"])
    args = parser.parse_args()

    try:
        _, routing, layer_of_via = def_nets.read_lef_layers(args.lef)
        lines = def_nets.read_lines(args.def_file)
        def_nets.read_def_vias(lines, layer_of_via)
        units = next(int(line.split()[3]) for line in lines[:200] if line.startswith("UNITS DISTANCE MICRONS"))
        section = def_nets.find_section(lines, "NETS")
        groups = [[] for _ in args.prefix]
        for name, first, last in def_nets.entries(lines, section):
            wiring = def_nets.parse_entry(def_nets.entry_tokens(lines, first, last), (layer_of_via, routing))
            group = candidate_group(name, wiring, args.prefix, set(args.layers))
            if group is None:
                continue
            box = wiring_box(wiring.items)
            if (box[2] - box[0]) + (box[3] - box[1]) > args.max_span * units:
                continue
            groups[group].append((hashlib.sha256(name.encode()).hexdigest(), name, first, last, box))
    except (def_nets.DefError, OSError, ValueError, IndexError, StopIteration) as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2

    # Draw by the hash of the name, an even share from each group
    picked = []
    for number, group in enumerate(groups):
        share = args.count // len(groups) + (1 if number < args.count % len(groups) else 0)
        if len(group) < share:
            print(f"ERROR group {args.prefix[number]} has {len(group)} candidates, {share} wanted", file=sys.stderr)
            return 2
        picked += sorted(group)[:share]

    cut = {}
    for _, name, first, last, _ in picked:
        routed = next(index for index in range(first, last + 1) if lines[index].split()[:2] == ["+", "ROUTED"])
        if "+" in "".join(lines[routed + 1:last + 1]).split():
            print(f"ERROR {name}: an attribute follows the wiring", file=sys.stderr)
            return 2
        cut[first] = (name, routed, last)

    output = []
    index = 0
    while index < len(lines):
        if index in cut:
            name, routed, last = cut[index]
            output += lines[index:routed - 1]
            ending = lines[routed - 1][len(lines[routed - 1].rstrip("\r\n")):]
            output.append(lines[routed - 1].rstrip("\r\n") + " ;" + ending)
            index = last + 1
        else:
            output.append(lines[index])
            index += 1
    def_nets.write_lines(args.output, output)
    with open(args.nets, "w") as handle:
        for name in sorted(entry[1] for entry in picked):
            handle.write(name + "\n")
    # Bad input for the routing checks: the first net's pins under blockages on every routing layer
    if args.blocked_output:
        first_name, box = min((entry[1], entry[4]) for entry in picked)
        margin = units // 4
        grown = (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)
        def_nets.write_lines(args.blocked_output, add_blockages(output, grown, args.blocked_layers))
        print(f"pins of {first_name} blocked in {args.blocked_output}")
    for number, group in enumerate(groups):
        print(f"{args.prefix[number]}: {len(group)} candidates")
    print(f"{len(picked)} nets cut, listed in {args.nets}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
