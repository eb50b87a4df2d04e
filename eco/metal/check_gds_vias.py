"""Checks that a GDS holds a cut at every via of the listed nets of a DEF."""

import argparse
import re
import sys

import klayout.db as kdb

import def_nets


def read_layer_map(lyt_path):
    with open(lyt_path) as handle:
        text = handle.read()
    return {name: (int(layer), int(datatype))
            for name, layer, datatype in re.findall(r"'(\w+) : (\d+)/(\d+)'", text)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", required=True, help="nets to check, one a line as the DEF writes them")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the layers and vias")
    parser.add_argument("--lyt", required=True, help="KLayout technology with the layer map of the stream")
    args = parser.parse_args()

    try:
        layers, routing, layer_of_via = def_nets.read_lef_layers(args.lef)
        cuts = set(layers) - routing
        layer_map = read_layer_map(args.lyt)
        with open(args.nets) as handle:
            names = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
        lines = def_nets.read_lines(args.def_file)
        def_nets.read_def_vias(lines, layer_of_via)
        units = next(int(line.split()[3]) for line in lines[:200] if line.startswith("UNITS DISTANCE MICRONS"))
        section = def_nets.find_section(lines, "NETS")
        vias = []
        found = set()
        for name, first, last in def_nets.entries(lines, section):
            if name not in names:
                continue
            found.add(name)
            wiring = def_nets.parse_entry(def_nets.entry_tokens(lines, first, last), (layer_of_via, routing))
            for layer, text in wiring.items:
                words = text.split()
                if words[0] == "via" and layer in cuts:
                    vias.append((name, layer, int(words[3]), int(words[4])))
    except (def_nets.DefError, OSError, ValueError, IndexError, StopIteration) as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2
    if found != names:
        print(f"ERROR nets missing from the DEF: {' '.join(sorted(names - found))}", file=sys.stderr)
        return 2
    if not vias:
        print("ERROR the listed nets have no via", file=sys.stderr)
        return 2

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    scale = units * layout.dbu
    missing = []
    for name, layer, x, y in vias:
        if layer not in layer_map:
            print(f"ERROR via layer {layer} is not in the layer map", file=sys.stderr)
            return 2
        index = layout.find_layer(*layer_map[layer])
        point = kdb.Box(round(x / scale), round(y / scale), round(x / scale), round(y / scale))
        if index is None or top.begin_shapes_rec_touching(index, point).at_end():
            missing.append(f"{name} {layer} ({x} {y})")
    print(f"{len(vias)} cuts of {len(names)} nets checked, {len(missing)} missing from {args.gds}")
    for item in missing[:20]:
        print(f"FAIL missing cut: {item}")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
