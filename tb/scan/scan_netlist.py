"""Reading of a flat gate-level netlist and of the cell models, and tracing of scan chains through them."""

import re

STATEMENT_INSTANCE = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(([^()]*)\)")
MODULE_HEADER = re.compile(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", re.S | re.M)


def plain_name(name):
    """Instance or net name without Verilog or Tcl escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def net_list(text):
    text = text.strip()
    if text.startswith("{"):
        return [plain_name(item) for item in text[1:-1].split(",") if item.strip()]
    return [plain_name(text)] if text else []


class CellModels:
    """Port directions of every modelled cell, and which single-input cells buffer or invert."""

    def __init__(self, path):
        self.outputs, self.inputs, self.buffers = {}, {}, {}
        with open(path) as handle:
            text = handle.read()
        for name, ports, body in MODULE_HEADER.findall(text):
            declared = re.findall(r"(input|output)\s+wire\s+(?:\[\d+:\d+\]\s+)?(\w+)", ports)
            self.outputs[name] = {port for direction, port in declared if direction == "output"}
            self.inputs[name] = [port for direction, port in declared if direction == "input"]
            if len(self.inputs[name]) == 1 and len(self.outputs[name]) == 1:
                source = self.inputs[name][0]
                function = re.search(r"assign\s+\w+\s*=\s*(.*?);", body)
                if function and function.group(1).strip() in (source, "~" + source):
                    self.buffers[name] = (source, function.group(1).strip().startswith("~"))

    def is_scan_flop(self, cell):
        return {"SI", "SE", "QN"} <= set(self.inputs.get(cell, [])) | self.outputs.get(cell, set())


class Netlist:
    def __init__(self, path, models):
        self.models = models
        self.instances = {}
        self.inputs, self.outputs = set(), set()
        self.driver = {}
        self.aliases = {}
        with open(path) as handle:
            text = handle.read()
        for statement in text.split(";"):
            statement = re.sub(r"//[^\n]*", "", statement).strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output"):
                self._ports(keyword, statement)
            elif keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.aliases[plain_name(left)] = plain_name(right)
            elif keyword not in ("module", "wire", "endmodule", "reg", "inout"):
                match = STATEMENT_INSTANCE.match(statement)
                if match:
                    self._instance(match.group(1), plain_name(match.group(2)), match.group(3))

    def _ports(self, keyword, statement):
        match = re.match(r"(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
        names = [plain_name(name) for name in match.group(4).split(",")]
        target = self.inputs if keyword == "input" else self.outputs
        for name in names:
            if match.group(2) is None:
                target.add(name)
            else:
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    target.add("%s[%d]" % (name, bit))

    def _instance(self, cell, name, body):
        if cell not in self.models.outputs:
            raise KeyError("no model of cell %s (instance %s)" % (cell, name))
        pins = {pin: net_list(nets) for pin, nets in CONNECTION.findall(body)}
        self.instances[name] = (cell, pins)
        for pin in self.models.outputs[cell]:
            for net in pins.get(pin, []):
                self.driver[net] = (name, pin)

    def source(self, net):
        """Driver of a net: ('port', name), ('constant', value), ('cell', instance, pin) or ('none',)."""
        while net in self.aliases:
            net = self.aliases[net]
        if re.fullmatch(r"\d*'[bh][01xz]+|[01]", net):
            return ("constant", net)
        if net in self.inputs:
            return ("port", net)
        if net in self.driver:
            return ("cell",) + self.driver[net]
        return ("none",)

    def pin_net(self, instance, pin):
        nets = self.instances[instance][1].get(pin, [])
        return nets[0] if nets else ""

    def clock_port(self, net):
        """Port that a clock net comes from through buffers, inverters and clock gates, or ''."""
        for _ in range(1000):
            source = self.source(net)
            if source[0] == "port":
                return source[1]
            if source[0] != "cell":
                return ""
            cell = self.instances[source[1]][0]
            if cell in self.models.buffers:
                net = self.pin_net(source[1], self.models.buffers[cell][0])
            elif "GCLK" in self.models.outputs[cell]:
                net = self.pin_net(source[1], "CLK")
            else:
                return ""
        return ""

    def trace_chain(self, scan_out):
        """Walks back from a scan output: flops from scan input to output, inverting cells, and where it ended."""
        flops, inverters, seen = [], 0, set()
        net = scan_out
        while True:
            source = self.source(net)
            if source[0] == "port":
                end = source[1]
                break
            if source[0] == "constant":
                end = "constant " + source[1]
                break
            if source[0] == "none":
                end = "undriven net " + net
                break
            _, instance, pin = source
            cell = self.instances[instance][0]
            if instance in seen:
                end = "loop at " + instance
                break
            seen.add(instance)
            if self.models.is_scan_flop(cell) and pin == "QN":
                flops.append(instance)
                net = self.pin_net(instance, "SI")
            elif cell in self.models.buffers:
                inverters += self.models.buffers[cell][1]
                net = self.pin_net(instance, self.models.buffers[cell][0])
            else:
                end = "%s output %s of %s" % (cell, pin, instance)
                break
        flops.reverse()
        return flops, inverters, end
