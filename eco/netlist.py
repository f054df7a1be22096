"""Flat gate-level netlists: read, edit and write.

A netlist is one module of cell instances, as synthesis writes it: port and
wire declarations, then instances with named connections, and no assign
statements. Nets keep their text as written (an escaped name keeps its
backslash), so a net that is written back reads the same.
"""

import collections
import re
from pathlib import Path

SEQUENTIAL = re.compile(r"__(s?dfr|s?dfs|s?dfx|s?dfb|e?dfx|s?edf|dlx|dlr|dlclkp|sdlclkp|dfrtn|dfbb|dlrt|dlxt|dlxb)")
MACRO = re.compile(r"sram")
TOKEN = re.compile(r"\\\S+|[^,{}\s]+")


def liberty_pins(paths):
    """Output and input pins of each cell of the libraries."""
    outputs = collections.defaultdict(set)
    inputs = collections.defaultdict(set)
    for path in paths:
        cell = None
        text = Path(path).read_text()
        pattern = (r'\bcell\s*\(\s*"?(\w+)"?\s*\)'
                   r'|\b(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{\s*([^{}]*?)direction\s*:\s*"?(\w+)"?')
        for match in re.finditer(pattern, text):
            if match.group(1):
                cell = match.group(1)
            elif match.group(4) == "output":
                outputs[cell].add(match.group(2))
            elif match.group(4) == "input":
                inputs[cell].add(match.group(2))
    return outputs, inputs


def register_name(name):
    """A register's name without the suffix that synthesis gives its cell type."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def plain(net):
    """A net's text without the escape, for reports."""
    return net[1:] if net.startswith("\\") else net


def write_net(net):
    return net + " " if net.startswith("\\") else net


class Instance:
    __slots__ = ("master", "name", "pins")

    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        # pin -> list of nets, most significant first; one net for a scalar pin
        self.pins = pins

    def nets(self):
        for pin, nets in self.pins.items():
            if len(nets) == 1:
                yield pin, nets[0]
            else:
                for index, net in enumerate(reversed(nets)):
                    yield f"{pin}[{index}]", net

    def copy(self):
        return Instance(self.master, self.name, {pin: list(nets) for pin, nets in self.pins.items()})


class Netlist:
    def __init__(self, path):
        self.path = str(path)
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        start = text.index("module")
        header_end = text.index(";", start)
        header = text[start:header_end]
        self.top = re.match(r"module\s+(\S+?)\s*\(", header).group(1)
        self.port_order = re.findall(r"[A-Za-z_]\w*", header[header.index("("):])
        body = text[header_end + 1:text.index("endmodule")]
        self.ports = {}  # name -> (direction, range text)
        self.wires = []
        self.instances = collections.OrderedDict()
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "inout"):
                match = re.match(r"(input|output|inout)\s*(\[[^\]]*\])?\s*(\S+)$", statement)
                if not match:
                    raise SystemExit(f"netlist: unparsed port declaration in {path}: {statement[:80]}")
                self.ports[match.group(3)] = (match.group(1), match.group(2) or "")
                continue
            if head == "wire":
                match = re.match(r"wire\s*(\[[^\]]*\])?\s*(\\\S+|\S+)$", statement)
                if not match or match.group(1):
                    raise SystemExit(f"netlist: unparsed wire declaration in {path}: {statement[:80]}")
                self.wires.append(match.group(2))
                continue
            if head == "assign":
                raise SystemExit(f"netlist: assign statements are not handled ({path}): {statement[:80]}")
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise SystemExit(f"netlist: unparsed statement in {path}: {statement[:80]}")
            master, name, connections = match.groups()
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()]*?)\s*\)", connections):
                value = pin.group(2).strip()
                if value.startswith("{"):
                    pins[pin.group(1)] = TOKEN.findall(value[1:-1])
                elif value:
                    pins[pin.group(1)] = [value]
            if name in self.instances:
                raise SystemExit(f"netlist: instance {plain(name)} appears twice in {path}")
            self.instances[name] = Instance(master, name, pins)

    def write(self, path, comment):
        with open(path, "w") as out:
            for line in comment.splitlines():
                out.write(f"// {line}\n")
            out.write(f"module {self.top}(" + ", ".join(self.port_order) + ");\n")
            for name in self.port_order:
                direction, width = self.ports[name]
                out.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
            for net in self.wires:
                out.write(f"  wire {write_net(net)};\n")
            for instance in self.instances.values():
                out.write(f"  {instance.master} {write_net(instance.name)} (\n")
                lines = []
                for pin, nets in instance.pins.items():
                    if len(nets) == 1:
                        lines.append(f"    .{pin}({write_net(nets[0])})")
                    else:
                        lines.append(f"    .{pin}({{ " + ", ".join(write_net(net) for net in nets) + " })")
                out.write(",\n".join(lines) + "\n  );\n")
            out.write("endmodule\n")

    def port_bits(self):
        """Every bit of every port, as nets are written, with its direction."""
        bits = {}
        for name, (direction, width) in self.ports.items():
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for index in range(min(high, low), max(high, low) + 1):
                    bits[f"{name}[{index}]"] = direction
            else:
                bits[name] = direction
        return bits


def is_constant(net):
    return re.match(r"^\d+'[bh][01]$", net) is not None


def drivers_and_loads(netlist, outputs):
    """Driver pins and load pins of each net."""
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for instance in netlist.instances.values():
        for pin, net in instance.nets():
            base_pin = pin.split("[")[0]
            if base_pin in outputs[instance.master]:
                drivers[net].append((instance.name, pin))
            else:
                loads[net].append((instance.name, pin))
    return drivers, loads
