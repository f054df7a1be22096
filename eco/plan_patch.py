#!/usr/bin/env python3
# Functional patch planner

import argparse
import collections
import fnmatch
import re
import sys
from pathlib import Path

SEQUENTIAL = re.compile(r"__(s?dfr|s?dfs|s?dfx|s?dfb|e?dfx|s?edf|dlx|dlr|dlclkp|sdlclkp|dfrtn|dfbb)")
FLOP = re.compile(r"__s?e?df")
BUFFER = re.compile(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)\w*_\d+$")
PHYSICAL = re.compile(r"__(fill|decap|tap|diode)")
CONSTANT = re.compile(r"^\d+'[bh]([01])$")


def liberty_outputs(paths):
    outputs = collections.defaultdict(set)
    for path in paths:
        cell = None
        text = Path(path).read_text()
        pattern = r'\bcell\s*\(\s*"?(\w+)"?\s*\)|\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{\s*([^{}]*?)direction\s*:\s*"?(\w+)"?'
        for match in re.finditer(pattern, text):
            if match.group(1):
                cell = match.group(1)
            elif match.group(4) == "output":
                outputs[cell].add(match.group(2))
    return outputs


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    start = text.index("module")
    body = text[text.index(";", start) + 1:text.index("endmodule")]
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("wire", "input", "output", "inout"):
            continue
        if head == "assign":
            raise SystemExit(f"plan: assign statements are not handled: {statement[:80]}")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"plan: unparsed statement: {statement[:80]}")
        master, name, pins = match.groups()
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()]*?)\s*\)", pins):
            net = pin.group(2).strip()
            if net.startswith("{"):
                for index, part in enumerate(reversed(re.findall(r"\\\S+\s|[^,{}\s]+", net))):
                    connections[f"{pin.group(1)}[{index}]"] = clean(part)
            else:
                connections[pin.group(1)] = clean(net)
        cells[clean(name)] = (master, connections)
    return cells


def clean(name):
    return name.strip().lstrip("\\")


def register_name(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def drivers_of(cells, outputs):
    drivers = {}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if pin in outputs[master] and net:
                drivers[net] = (name, pin)
    return drivers


def main():
    parser = argparse.ArgumentParser(description="Plan a functional patch from a reference netlist.")
    parser.add_argument("--reference", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True, help="changed and added registers (* allowed)")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    outputs = liberty_outputs(arguments.liberty)
    reference = read_netlist(arguments.reference)
    layout = read_netlist(arguments.layout)
    reference_drivers = drivers_of(reference, outputs)
    print(f"plan: reference {len(reference)} cells, layout {len(layout)} cells")

    # Find the changed and added registers
    reference_registers = {register_name(name): name for name, (master, _) in reference.items()
                           if SEQUENTIAL.search(master)}
    layout_registers = {register_name(name): name for name, (master, _) in layout.items()
                        if SEQUENTIAL.search(master)}
    changed = sorted(base for base in reference_registers
                     if any(fnmatch.fnmatchcase(base, pattern) for pattern in arguments.registers))
    for pattern in arguments.registers:
        if not any(fnmatch.fnmatchcase(base, pattern) for base in changed):
            raise SystemExit(f"plan: no register of the reference netlist matches {pattern}")
    added = [base for base in changed if base not in layout_registers]
    kept = [base for base in changed if base in layout_registers]
    print(f"plan: {len(kept)} registers change, {len(added)} are added")

    # Walk each register's fan-in cone back to registers, ports and macros
    cone = {}
    leaves = {}
    stack = []
    for base in changed:
        master, connections = reference[reference_registers[base]]
        for pin, net in connections.items():
            if pin in outputs[master] or pin == "CLK":
                continue
            if base in added and pin in ("RESET_B", "SET_B"):
                continue
            stack.append(net)
    while stack:
        net = stack.pop()
        if net in leaves or CONSTANT.match(net):
            continue
        driver = reference_drivers.get(net)
        if driver is None:
            leaves[net] = ("port", net)
            continue
        name, pin = driver
        master, connections = reference[name]
        if SEQUENTIAL.search(master) or master.startswith("sky130_sram") or master.startswith("sram_"):
            base = register_name(name)
            leaves[net] = ("new", net) if base in added else ("pin", f"{base}/{pin}")
            continue
        leaves[net] = ("new", net)
        if name in cone:
            continue
        cone[name] = (master, connections)
        for input_pin, input_net in connections.items():
            if input_pin not in outputs[master]:
                stack.append(input_net)

    # Source of a layout net through buffers
    layout_drivers = drivers_of(layout, outputs)

    def layout_source(net):
        while True:
            driver = layout_drivers.get(net)
            if driver is None:
                return ("port", net)
            name, pin = driver
            master, connections = layout[name]
            if BUFFER.search(master):
                net = connections["A"]
                continue
            if SEQUENTIAL.search(master) or "sram" in master:
                return ("pin", f"{register_name(name)}/{pin}")
            return ("cell", name)

    # Register pins whose function the patch changes
    # A pin that the reference drives straight from a port or a register,
    # and that the layout already drives from the same one through buffers,
    # keeps its wiring, and with it the hold buffers of the route stage.
    rewired = []
    for base in kept:
        master, connections = reference[reference_registers[base]]
        layout_connections = layout[layout_registers[base]][1]
        for pin, net in sorted(connections.items()):
            if pin in outputs[master] or pin in ("CLK", "RESET_B", "SET_B"):
                continue
            leaf = leaves.get(net)
            if leaf and leaf[0] != "new" and layout_source(layout_connections[pin]) == leaf:
                continue
            rewired.append((base, pin, net))
    used = {net for _, _, net in rewired}
    for base in added:
        used |= set(reference[reference_registers[base]][1].values())

    # Drop the cone cells that only the kept pins needed
    needed = set()
    stack = [net for net in used]
    while stack:
        net = stack.pop()
        driver = reference_drivers.get(net)
        if driver is None or driver[0] not in cone or driver[0] in needed:
            continue
        needed.add(driver[0])
        master, connections = cone[driver[0]]
        stack.extend(input_net for input_pin, input_net in connections.items() if input_pin not in outputs[master])
    cone = {name: cone[name] for name in needed}

    # Layout nets for the cone's leaves
    # A port is taken after its input buffer, and a register at its own pin.
    layout_loads = collections.defaultdict(list)
    for name, (master, connections) in layout.items():
        for pin, net in connections.items():
            if pin not in outputs[master]:
                layout_loads[net].append((name, pin))

    def layout_net(kind, value):
        if kind == "port":
            for name, pin in layout_loads.get(value, []):
                master, connections = layout[name]
                if name.startswith("input") and BUFFER.search(master):
                    return connections["X"]
            return value
        base, pin = value.rsplit("/", 1)
        net = layout[layout_registers[base]][1].get(pin)
        if not net:
            raise SystemExit(f"plan: {base} has no net on {pin} in the layout")
        return net

    def net_spec(net):
        constant = CONSTANT.match(net)
        if constant:
            return f"const {constant.group(1)}"
        kind, value = leaves.get(net, ("new", net))
        if kind == "new":
            return f"new {{{value}}}"
        return f"existing {{{layout_net(kind, value)}}}"

    # Cells that the patch leaves dead in the layout
    loads = collections.Counter()
    for name, (master, connections) in layout.items():
        if PHYSICAL.search(master):
            continue
        for pin, net in connections.items():
            if pin not in outputs[master]:
                loads[net] += 1
    for base, pin, _ in rewired:
        loads[layout[layout_registers[base]][1][pin]] -= 1
    for name, (master, connections) in cone.items():
        for pin, net in connections.items():
            spec = net_spec(net)
            if pin not in outputs[master] and spec.startswith("existing"):
                loads[spec[10:-1]] += 1
    ports = ports_of(arguments.layout)
    dead = set()
    changed_flag = True
    while changed_flag:
        changed_flag = False
        for name, (master, connections) in layout.items():
            if name in dead or SEQUENTIAL.search(master) or PHYSICAL.search(master) or "sram" in master:
                continue
            nets = [net for pin, net in connections.items() if pin in outputs[master]]
            if nets and all(loads[net] <= 0 and re.sub(r"\[\d+\]$", "", net) not in ports for net in nets):
                dead.add(name)
                changed_flag = True
                for pin, net in connections.items():
                    if pin not in outputs[master]:
                        loads[net] -= 1

    # Antenna diodes on the dead nets go with them
    dead_nets = {net for name in dead for pin, net in layout[name][1].items() if pin in outputs[layout[name][0]]}
    diodes = {name for name, (master, connections) in layout.items()
              if "__diode" in master and set(connections.values()) & dead_nets}
    dead |= diodes

    # Write the plan for the layout stage
    arguments.out.mkdir(parents=True, exist_ok=True)
    with open(arguments.out / "plan.tcl", "w") as plan:
        plan.write(f"# Functional patch, written by eco/plan_patch.py from {arguments.reference}\n")
        for name, (master, connections) in sorted(cone.items()):
            plan.write(f"patch_cell {{{name}}} {master}\n")
            for pin, net in sorted(connections.items()):
                plan.write(f"patch_pin {{{name}}} {pin} {net_spec(net)}\n")
        for base in added:
            master, connections = reference[reference_registers[base]]
            plan.write(f"patch_flop {{{base}}} {master}\n")
            for pin, net in sorted(connections.items()):
                if pin in outputs[master]:
                    plan.write(f"patch_pin {{{base}}} {pin} new {{{net}}}\n")
                elif pin in ("CLK", "RESET_B", "SET_B"):
                    siblings = sorted(register_name(name) for name, (other_master, other) in reference.items()
                                      if other.get(pin) == net and FLOP.search(other_master)
                                      and register_name(name) in layout_registers)
                    plan.write(f"patch_sibling {{{base}}} {pin} {{{' '.join(siblings[:400])}}}\n")
                else:
                    plan.write(f"patch_pin {{{base}}} {pin} {net_spec(net)}\n")
        for base, pin, net in rewired:
            plan.write(f"patch_register {{{base}}} {pin} {net_spec(net)}\n")
        for name in sorted(dead):
            plan.write(f"patch_dead {{{name}}}\n")

    # List the frozen check's exceptions for the ECO's configuration
    names = sorted(added) + sorted(dead)
    with open(arguments.out / "frozen_except.toml", "w") as fragment:
        fragment.write("except = [\n")
        for start in range(0, len(names), 4):
            fragment.write("  " + ", ".join(f'"{name}"' for name in names[start:start + 4]) + ",\n")
        fragment.write("]\n")

    masters = collections.Counter(master for master, _ in cone.values())
    with open(arguments.out / "plan.rpt", "w") as report:
        lines = [
            f"registers changed: {len(kept)}, with {len(rewired)} pins rewired",
            f"registers added: {len(added)} ({', '.join(added)})",
            f"cone cells copied: {len(cone)}",
            f"cells planned to be added: {len(cone) + len(added)}",
            f"layout cells left dead: {len(dead)}, of which {len(diodes)} antenna diodes",
        ] + [f"  {master}: {count}" for master, count in sorted(masters.items())]
        for line in lines:
            print(f"plan: {line}")
            report.write(line + "\n")


_PORTS = {}


def ports_of(path):
    if path not in _PORTS:
        text = Path(path).read_text()
        header = text[text.index("module"):text.index(";", text.index("module"))]
        _PORTS[path] = set(re.findall(r"[A-Za-z_]\w*", header))
    return _PORTS[path]


if __name__ == "__main__":
    main()
