"""Compares the wiring of two DEFs layer by layer, and fails where a layer outside the allowed ones differs."""

import argparse
import hashlib
import sys
from collections import Counter

import def_nets


def read_vias(lef_paths):
    layers, routing, layer_of_via = def_nets.read_lef_layers(lef_paths)
    if not layers:
        raise def_nets.DefError("the LEF files define no routing or cut layer")
    return layers, routing, layer_of_via


def wiring_entries(path, lef_vias, wanted=None):
    """Yields (key, items) for every net, special net and fill of a DEF, or only for the keys wanted."""
    layers, routing, lef_layer_of_via = lef_vias
    lines = def_nets.read_lines(path)
    layer_of_via = dict(lef_layer_of_via)
    def_nets.read_def_vias(lines, layer_of_via)
    vias = (layer_of_via, routing)
    for section_name, kind, special in (("NETS", "net", False), ("SPECIALNETS", "special", True)):
        section = def_nets.find_section(lines, section_name, required=(section_name == "NETS"))
        if section is None:
            continue
        for name, first, last in def_nets.entries(lines, section):
            key = (kind, name)
            if wanted is not None and key not in wanted:
                continue
            tokens = def_nets.entry_tokens(lines, first, last)
            try:
                wiring = def_nets.parse_entry(tokens, vias, special)
            except (IndexError, ValueError) as error:
                raise def_nets.DefError(f"{path}: {kind} {name}: cannot read its wiring ({error})") from None
            yield key, wiring.items
    section = def_nets.find_section(lines, "FILLS", required=False)
    if section is not None:
        fills = []
        for _, first, last in def_nets.entries(lines, section):
            fills += fill_items(def_nets.entry_tokens(lines, first, last), layer_of_via, path)
        if wanted is None or ("fill", "FILLS") in wanted:
            yield ("fill", "FILLS"), fills


def fill_items(tokens, layer_of_via, path):
    items = []
    if tokens[1] == "LAYER":
        layer = tokens[2]
        text = " ".join(token for token in tokens[3:-1] if token not in ("(", ")"))
        items.append((layer, f"fill {text}"))
    elif tokens[1] == "VIA":
        via = tokens[2]
        if via not in layer_of_via:
            raise def_nets.DefError(f"{path}: fill via {via} is not defined")
        text = " ".join(token for token in tokens[3:-1] if token not in ("(", ")"))
        items += [(layer, f"fill via {via} {text}") for layer in layer_of_via[via]]
    else:
        raise def_nets.DefError(f"{path}: unknown fill entry {' '.join(tokens[:3])}")
    return items


def by_layer(items):
    layers = {}
    for layer, text in items:
        layers.setdefault(layer, []).append(text)
    return layers


def digests(path, lef_vias):
    result = {}
    for key, items in wiring_entries(path, lef_vias):
        if key in result:
            raise def_nets.DefError(f"{path}: {key[0]} {key[1]} appears twice")
        result[key] = {layer: hashlib.sha1("\n".join(sorted(texts)).encode()).digest()
                       for layer, texts in by_layer(items).items()}
    return result


def details(path, lef_vias, keys):
    return {key: {layer: Counter(texts) for layer, texts in by_layer(items).items()}
            for key, items in wiring_entries(path, lef_vias, set(keys))}


def compare(base_path, patched_path, lef_vias):
    """Per layer: the keys whose wiring differs, and the items added and removed."""
    base = digests(base_path, lef_vias)
    patched = digests(patched_path, lef_vias)
    changed = {key for key in base.keys() | patched.keys() if base.get(key) != patched.get(key)}
    base_items = details(base_path, lef_vias, changed)
    patched_items = details(patched_path, lef_vias, changed)
    result = {}
    for key in changed:
        before = base_items.get(key, {})
        after = patched_items.get(key, {})
        for layer in before.keys() | after.keys():
            added = after.get(layer, Counter()) - before.get(layer, Counter())
            removed = before.get(layer, Counter()) - after.get(layer, Counter())
            if added or removed:
                entry = result.setdefault(layer, {"keys": set(), "added": 0, "removed": 0})
                entry["keys"].add(key)
                entry["added"] += sum(added.values())
                entry["removed"] += sum(removed.values())
    return result


def read_names(path):
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip() and not line.strip().startswith("#")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF before the change")
    parser.add_argument("patched", help="DEF after the change")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the layers and vias (technology LEF)")
    parser.add_argument("--allow", nargs="+", default=["M1", "M2", "M3", "M4", "V1", "V2", "V3"],
                        help="layers that may differ")
    parser.add_argument("--nets", help="the only nets that may differ, one a line as the DEF writes them")
    args = parser.parse_args()

    try:
        lef_vias = read_vias(args.lef)
        unknown = [layer for layer in args.allow if layer not in lef_vias[0]]
        if unknown:
            raise def_nets.DefError(f"allowed layers {' '.join(unknown)} are not in the LEF")
        allowed_nets = read_names(args.nets) if args.nets else None
        result = compare(args.base, args.patched, lef_vias)
    except (def_nets.DefError, OSError, IndexError, ValueError) as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2

    order = lef_vias[0] + sorted(set(result) - set(lef_vias[0]))
    print(f"{'layer':8} {'nets':>6} {'added':>8} {'removed':>8}  allowed")
    failures = []
    for layer in order:
        entry = result.get(layer, {"keys": set(), "added": 0, "removed": 0})
        allowed = layer in args.allow
        print(f"{layer:8} {len(entry['keys']):>6} {entry['added']:>8} {entry['removed']:>8}  {'yes' if allowed else 'no'}")
        if entry["keys"] and not allowed:
            names = sorted(f"{kind} {name}" for kind, name in entry["keys"])
            failures.append(f"FAIL layer {layer}: {len(names)} differ, such as {', '.join(names[:5])}")
    changed = sorted({key for entry in result.values() for key in entry["keys"]})
    print(f"nets that differ: {len(changed)}")
    if allowed_nets is not None:
        others = [f"{kind} {name}" for kind, name in changed if kind != "net" or name not in allowed_nets]
        if others:
            failures.append(f"FAIL nets: {len(others)} outside the list differ, such as {', '.join(others[:5])}")
    for failure in failures:
        print(failure)
    if failures:
        return 1
    print("PASS only allowed layers" + (" and listed nets" if allowed_nets is not None else "") + " differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
