"""DEF reading for the metal-only change: sections, net entries, their wiring and the layers of vias."""

import re

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SPECIAL_PATH_OPTIONS = {"SHAPE", "STYLE", "MASK"}
VALUE_ATTRIBUTES = {"USE", "SOURCE", "NONDEFAULTRULE", "WEIGHT", "PATTERN", "ORIGINAL", "ESTCAP",
                    "VOLTAGE", "FIXEDBUMP", "FREQUENCY"}


class DefError(Exception):
    pass


def read_lines(path):
    # Latin-1 and no newline translation, so that lines written back are byte-identical
    with open(path, encoding="latin-1", newline="") as handle:
        return handle.readlines()


def write_lines(path, lines):
    with open(path, "w", encoding="latin-1", newline="") as handle:
        handle.writelines(lines)


def find_section(lines, name, required=True):
    start = None
    for index, line in enumerate(lines):
        words = line.split(None, 2)
        if not words:
            continue
        if start is None and words[0] == name and not line[0].isspace():
            start = index
        elif start is not None and words[:2] == ["END", name]:
            return start, index
    if required:
        raise DefError(f"no {name} section" if start is None else f"{name} section has no END")
    return None


def entries(lines, section):
    """Yields (name, first, last) for each '- NAME ... ;' entry of a section, by line index."""
    start, end = section
    index = start + 1
    while index < end:
        words = lines[index].split()
        if not words:
            index += 1
            continue
        if words[0] != "-" or len(words) < 2:
            raise DefError(f"line {index + 1}: expected an entry, found {lines[index].strip()[:60]!r}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                raise DefError(f"line {first + 1}: entry {words[1]} has no closing ';'")
        yield words[1], first, index
        index += 1


def entry_tokens(lines, first, last):
    return "".join(lines[first:last + 1]).split()


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


class Wiring:
    """Connections, attributes and wiring items of one entry, items as (layer, text)."""

    def __init__(self):
        self.connections = []
        self.attributes = {}
        self.wiring_types = []
        self.items = []


def parse_entry(tokens, vias, special=False):
    if len(tokens) < 3 or tokens[0] != "-" or tokens[-1] != ";":
        raise DefError(f"malformed entry {' '.join(tokens[:3])}")
    name = tokens[1]
    result = Wiring()
    index = 2
    count = len(tokens) - 1
    while index < count and tokens[index] == "(":
        try:
            close = tokens.index(")", index)
        except ValueError:
            raise DefError(f"{name}: connection without ')'") from None
        result.connections.append(tuple(tokens[index + 1:close]))
        index = close + 1
    while index < count:
        if tokens[index] != "+" or index + 1 >= count:
            raise DefError(f"{name}: unexpected {tokens[index]!r}")
        keyword = tokens[index + 1]
        if keyword in WIRING_KEYWORDS:
            result.wiring_types.append(keyword)
            index = _parse_wiring(tokens, index + 2, count, vias, special, name, result.items)
        elif keyword == "SHIELD":
            result.wiring_types.append("SHIELD")
            index = _parse_wiring(tokens, index + 3, count, vias, special, name, result.items)
        elif keyword in VALUE_ATTRIBUTES:
            result.attributes[keyword] = tokens[index + 2]
            index += 3
        elif keyword == "PROPERTY":
            index += 4
        elif special and keyword in ("RECT", "POLYGON"):
            index = _parse_polygon(tokens, index + 2, count, name, result.items, keyword)
        elif special and keyword == "VIA":
            index = _parse_special_via(tokens, index + 2, count, vias, name, result.items)
        else:
            raise DefError(f"{name}: unknown keyword + {keyword}")
    return result


def _point(tokens, index, previous, name):
    # ( x y [ext] ) with '*' for the previous value
    if tokens[index] != "(":
        raise DefError(f"{name}: expected '(' at {tokens[index]!r}")
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    if len(values) not in (2, 3):
        raise DefError(f"{name}: bad point {' '.join(values)}")
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    extension = values[2] if len(values) == 3 else ""
    return (x, y), extension, close + 1


def _via_items(via, layer_of_via, x, y, orientation, array, items, layer):
    # Without via definitions (None) the via counts on the path's layer.
    if layer_of_via is None:
        items.append((layer, f"via {via} {orientation} {x} {y}{array}"))
        return
    if via not in layer_of_via:
        raise DefError(f"via {via} is defined neither in the LEF nor in the DEF")
    for layer in layer_of_via[via]:
        items.append((layer, f"via {via} {orientation} {x} {y}{array}"))


def _parse_wiring(tokens, index, count, vias, special, name, items):
    layer_of_via, routing_layers = vias
    while True:
        layer = tokens[index]
        index += 1
        width = ""
        if special:
            width = tokens[index]
            index += 1
        options = []
        while index < count:
            token = tokens[index]
            if token in ("TAPER",):
                options.append(token)
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK") and tokens[index + 1] != "(":
                options.append(f"{token} {tokens[index + 1]}")
                index += 2
            elif special and token == "+" and tokens[index + 1] in SPECIAL_PATH_OPTIONS:
                options.append(f"{tokens[index + 1]} {tokens[index + 2]}")
                index += 3
            else:
                break
        style = " ".join([width] + options).strip()
        point = None
        extension = ""
        mask = ""
        while index < count:
            token = tokens[index]
            if token == "(":
                new_point, new_extension, index = _point(tokens, index, point or (0, 0), name)
                if point is not None:
                    ends = sorted([(point, extension), (new_point, new_extension)])
                    (a, ea), (b, eb) = ends
                    items.append((layer, f"wire {a[0]} {a[1]} {b[0]} {b[1]} ext {ea or '-'} {eb or '-'} {style}{mask}"))
                point, extension = new_point, new_extension
                mask = ""
            elif token == "RECT":
                if point is None:
                    raise DefError(f"{name}: RECT before a point")
                if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise DefError(f"{name}: bad RECT")
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
                items.append((layer, f"rect {point[0] + dx1} {point[1] + dy1} {point[0] + dx2} {point[1] + dy2}{mask}"))
                mask = ""
                index += 7
            elif token == "VIRTUAL":
                point, extension, index = _point(tokens, index + 1, point or (0, 0), name)
            elif token == "MASK":
                mask = f" mask {tokens[index + 1]}"
                index += 2
            elif token in ("NEW", "+", ";"):
                break
            else:
                if point is None:
                    raise DefError(f"{name}: via {token} before a point")
                via = token
                index += 1
                orientation = "N"
                if index < count and tokens[index] in ORIENTATIONS:
                    orientation = tokens[index]
                    index += 1
                array = ""
                if index < count and tokens[index] == "DO":
                    array = " do " + " ".join(tokens[index + 1:index + 8])
                    index += 8
                _via_items(via, layer_of_via, point[0], point[1], orientation, array + mask, items, layer)
                mask = ""
                if layer_of_via is not None:
                    others = [other for other in layer_of_via[via] if other in routing_layers and other != layer]
                    if layer in layer_of_via[via] and len(others) == 1:
                        layer = others[0]
                extension = ""
        if index < count and tokens[index] == "NEW":
            index += 1
            continue
        return index


def _parse_polygon(tokens, index, count, name, items, kind):
    layer = tokens[index]
    index += 1
    if tokens[index] == "+" and tokens[index + 1] == "MASK":
        index += 3
    points = []
    point = (0, 0)
    while index < count and tokens[index] == "(":
        point, _, index = _point(tokens, index, point, name)
        points.append(f"{point[0]} {point[1]}")
    items.append((layer, f"{kind.lower()} {' '.join(points)}"))
    return index


def _parse_special_via(tokens, index, count, vias, name, items):
    via = tokens[index]
    index += 1
    orientation = "N"
    if tokens[index] in ORIENTATIONS:
        orientation = tokens[index]
        index += 1
    point = (0, 0)
    while index < count and tokens[index] == "(":
        point, _, index = _point(tokens, index, point, name)
        _via_items(via, vias[0], point[0], point[1], orientation, "", items, via)
    return index


def read_lef_layers(paths):
    """Routing and cut layers in order, and the layers of each LEF via."""
    layers = []
    routing = set()
    layer_of_via = {}
    for path in paths:
        with open(path, encoding="latin-1") as handle:
            lines = handle.readlines()
        current_layer = None
        current_via = None
        for line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if current_via is not None:
                if words[0] == "END" and len(words) > 1 and words[1] == current_via:
                    current_via = None
                elif words[0] == "LAYER" and len(words) > 1:
                    layer_of_via[current_via].append(words[1])
                continue
            if words[0] == "VIA" and len(words) > 1:
                current_via = words[1]
                layer_of_via[current_via] = []
            elif words[0] == "LAYER" and len(words) == 2:
                current_layer = words[1]
            elif current_layer is not None and words[0] == "TYPE" and len(words) > 1:
                if words[1] in ("ROUTING", "CUT") and current_layer not in layers:
                    layers.append(current_layer)
                if words[1] == "ROUTING":
                    routing.add(current_layer)
            elif current_layer is not None and words[0] == "END" and len(words) > 1 and words[1] == current_layer:
                current_layer = None
    return layers, routing, layer_of_via


def read_def_vias(lines, layer_of_via):
    """Adds the vias of the DEF's VIAS section to layer_of_via."""
    section = find_section(lines, "VIAS", required=False)
    if section is None:
        return
    for name, first, last in entries(lines, section):
        tokens = entry_tokens(lines, first, last)
        layers = []
        index = 2
        while index < len(tokens):
            if tokens[index] == "+" and tokens[index + 1] == "LAYERS":
                layers.extend(tokens[index + 2:index + 5])
                index += 5
            elif tokens[index] == "+" and tokens[index + 1] in ("RECT", "POLYGON"):
                if tokens[index + 2] not in layers:
                    layers.append(tokens[index + 2])
                index += 3
            else:
                index += 1
        if not layers:
            raise DefError(f"via {name} of the VIAS section names no layer")
        layer_of_via[name] = layers
