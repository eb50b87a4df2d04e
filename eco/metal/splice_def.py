"""Puts the routed wiring of the changed nets into the edited DEF, every other line kept as it is."""

import argparse
import sys

import def_nets


def read_names(path):
    names = []
    with open(path) as handle:
        for line in handle:
            name = line.strip()
            if name and not name.startswith("#"):
                names.append(name)
    if not names:
        raise def_nets.DefError(f"{path} lists no net")
    if len(set(names)) != len(names):
        raise def_nets.DefError(f"{path} lists a net twice")
    return names


def find_entries(lines, section_name, names, required=True):
    section = def_nets.find_section(lines, section_name, required)
    found = {}
    if section is None:
        return found
    wanted = set(names)
    for name, first, last in def_nets.entries(lines, section):
        if name in wanted:
            found[name] = (first, last)
    return found


def parse(lines, span, vias, special=False):
    return def_nets.parse_entry(def_nets.entry_tokens(lines, *span), vias, special)


def splice(edited_path, routed_path, names):
    edited = def_nets.read_lines(edited_path)
    routed = def_nets.read_lines(routed_path)
    edited_nets = find_entries(edited, "NETS", names)
    routed_nets = find_entries(routed, "NETS", names)
    routed_special = find_entries(routed, "SPECIALNETS", names, required=False)
    edited_special = find_entries(edited, "SPECIALNETS", names, required=False)

    # Without via definitions a via counts on its path's layer: enough to read and compare entries.
    vias = (None, set())
    errors = []
    replacements = {}
    newline = "\r\n" if edited[0].endswith("\r\n") else "\n"
    for name in names:
        if name in edited_special or name in routed_special:
            errors.append(f"{name} is a special net")
            continue
        if name not in edited_nets:
            errors.append(f"{name} is missing from the edited DEF")
            continue
        if name not in routed_nets:
            errors.append(f"{name} is missing from the routed DEF")
            continue
        before = parse(edited, edited_nets[name], vias)
        after = parse(routed, routed_nets[name], vias)
        if before.items:
            errors.append(f"{name} still has wiring in the edited DEF")
        if after.wiring_types != ["ROUTED"] or not after.items:
            errors.append(f"{name} is left unrouted (wiring {' '.join(after.wiring_types) or 'none'})")
        if sorted(before.connections) != sorted(after.connections):
            errors.append(f"{name} has other connections in the routed DEF")
        if before.attributes != after.attributes:
            errors.append(f"{name} has other attributes in the routed DEF: {after.attributes}")
        first, last = routed_nets[name]
        text = [line.rstrip("\r\n") + newline for line in routed[first:last + 1]]
        replacements[edited_nets[name][0]] = (edited_nets[name][1], text)
    if errors:
        raise def_nets.DefError("; ".join(errors))

    output = []
    index = 0
    while index < len(edited):
        if index in replacements:
            last, text = replacements[index]
            output += text
            index = last + 1
        else:
            output.append(edited[index])
            index += 1
    return output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edited", required=True, help="DEF with the connection changes and without the nets' old wires")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--nets", required=True, help="changed nets, one a line, as the DEF writes them")
    parser.add_argument("--output", required=True, help="patched DEF, written")
    args = parser.parse_args()
    try:
        names = read_names(args.nets)
        output = splice(args.edited, args.routed, names)
    except (def_nets.DefError, OSError, ValueError, IndexError) as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 1
    def_nets.write_lines(args.output, output)
    print(f"{len(names)} nets spliced into {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
