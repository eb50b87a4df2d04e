"""Puts the routed wiring of the changed nets into the edited DEF, and each branch's wiring beside its net's own,
every other line kept as it is."""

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


def read_branches(path):
    """Net, temporary net and the new pins of each branch."""
    branches = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) < 4 or len(words) % 2:
                raise def_nets.DefError(f"{path}: bad branch line {line.strip()!r}")
            pins = sorted(zip(words[2::2], words[3::2]))
            branches.append((words[0], words[1], pins))
    names = [name for branch in branches for name in branch[:2]]
    if len(set(names)) != len(names):
        raise def_nets.DefError(f"{path} names a net twice")
    return branches


def last_wiring(lines):
    """True where the entry's one ROUTED statement starts a line and runs to the closing ';'."""
    tokens = " ".join(lines).split()
    starts = [index for index in range(len(tokens) - 1) if tokens[index:index + 2] == ["+", "ROUTED"]]
    return (len(starts) == 1 and "+" not in tokens[starts[0] + 1:] and tokens[-1] == ";"
            and any(line.split()[:2] == ["+", "ROUTED"] for line in lines))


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


def splice(edited_path, routed_path, names, branches=()):
    edited = def_nets.read_lines(edited_path)
    routed = def_nets.read_lines(routed_path)
    nets = [branch[0] for branch in branches]
    temporaries = [branch[1] for branch in branches]
    if set(nets + temporaries) & set(names):
        raise def_nets.DefError("a branch net is also listed as a routed net")
    edited_nets = find_entries(edited, "NETS", names + nets + temporaries)
    routed_nets = find_entries(routed, "NETS", names + temporaries)
    routed_special = find_entries(routed, "SPECIALNETS", names, required=False)
    edited_special = find_entries(edited, "SPECIALNETS", names + nets, required=False)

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

    # A branch's paths follow the net's own as NEW paths, and the net's lines stay as they are.
    for name, temporary, pins in branches:
        if name in edited_special:
            errors.append(f"{name} is a special net")
            continue
        if name not in edited_nets:
            errors.append(f"{name} is missing from the edited DEF")
            continue
        if temporary in edited_nets:
            errors.append(f"branch {temporary} is already in the edited DEF")
        if temporary not in routed_nets:
            errors.append(f"branch {temporary} is missing from the routed DEF")
            continue
        net = parse(edited, edited_nets[name], vias)
        branch = parse(routed, routed_nets[temporary], vias)
        if net.wiring_types != ["ROUTED"] or not net.items:
            errors.append(f"{name} has no wiring of its own in the edited DEF")
        if branch.wiring_types != ["ROUTED"] or not branch.items:
            errors.append(f"branch {temporary} is left unrouted (wiring {' '.join(branch.wiring_types) or 'none'})")
            continue
        connections = sorted(branch.connections)
        others = [pin for pin in connections if pin not in pins]
        if [pin for pin in connections if pin in pins] != pins or len(others) != 1:
            errors.append(f"branch {temporary} joins {len(connections)} pins, not the {len(pins)} new pins of {name} "
                          f"and one of its own")
        elif not set(connections) <= set(net.connections):
            errors.append(f"branch {temporary} joins a pin that {name} lacks: {others[0][0]} {others[0][1]}")
        first, last = edited_nets[name]
        lines = [line.rstrip("\r\n") for line in edited[first:last + 1]]
        paths = [line.rstrip("\r\n") for line in routed[routed_nets[temporary][0]:routed_nets[temporary][1] + 1]]
        starts = [index for index, line in enumerate(paths) if line.split()[:2] == ["+", "ROUTED"]]
        if not last_wiring(lines) or not last_wiring(paths) or len(starts) != 1:
            errors.append(f"{name} or its branch does not end with its one ROUTED statement, on lines of its own")
            continue
        lines[-1] = lines[-1].rstrip()[:-1].rstrip()
        paths = paths[starts[0]:]
        paths[0] = paths[0].replace("+ ROUTED", "NEW", 1)
        text = [line + newline for line in lines + paths]
        replacements[first] = (last, text)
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
    parser.add_argument("--branches", help="nets that keep their wiring, each with its branch net and new pins")
    parser.add_argument("--output", required=True, help="patched DEF, written")
    args = parser.parse_args()
    try:
        names = read_names(args.nets)
        branches = read_branches(args.branches) if args.branches else []
        output = splice(args.edited, args.routed, names, branches)
    except (def_nets.DefError, OSError, ValueError, IndexError) as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 1
    def_nets.write_lines(args.output, output)
    print(f"{len(names)} nets and {len(branches)} branches spliced into {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
