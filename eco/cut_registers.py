#!/usr/bin/env python3
"""Cut two netlists at their registers and macros, for a register-paired comparison.

Every register, latch, clock gate and macro is taken out of both netlists.
Each of its output pins becomes an input port and each of its input pins an
output port, named from the register's name and the pin, so that the two
netlists get the same ports. What is left is combinational, and an
equivalence check of the two cut netlists compares the next state of each
register (its data, enable, clock and reset pins) and each macro input pin,
with the paired registers' outputs as common inputs, and the outputs.

A pin that one netlist has and the other lacks, as on a register that only
the patched design has, is an unread input or an output tied to 0 on the side
that lacks it, so that it shows as a difference. cuts.tsv maps each port to
its register or macro and pin.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import MACRO, SEQUENTIAL, Instance, Netlist, liberty_pins, register_name  # noqa: E402

BUFFER = "sky130_fd_sc_hd__buf_1"
TIE = "sky130_fd_sc_hd__conb_1"


def cut_points(netlist, outputs):
    """(owner, pin) -> (direction, net) for every register and macro pin."""
    points = {}
    for instance in netlist.instances.values():
        if not (SEQUENTIAL.search(instance.master) or MACRO.search(instance.master)):
            continue
        owner = register_name(instance.name[1:] if instance.name.startswith("\\") else instance.name)
        for pin, net in instance.nets():
            direction = "output" if pin.split("[")[0] in outputs[instance.master] else "input"
            if (owner, pin) in points:
                raise SystemExit(f"cut: two cells are named {owner} in {netlist.path}")
            points[(owner, pin)] = (direction, net)
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, type=Path)
    parser.add_argument("--patched", required=True, type=Path)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    outputs, _ = liberty_pins(arguments.liberty)
    designs = {"base": Netlist(arguments.base), "patched": Netlist(arguments.patched)}
    points = {side: cut_points(netlist, outputs) for side, netlist in designs.items()}

    # One port list for both sides
    keys = sorted(set(points["base"]) | set(points["patched"]))
    direction = {}
    for key in keys:
        sides = {points[side][key][0] for side in points if key in points[side]}
        if len(sides) != 1:
            raise SystemExit(f"cut: {key[0]}/{key[1]} is an input on one side and an output on the other")
        direction[key] = sides.pop()
    names = {key: f"cut_{'q' if direction[key] == 'output' else 'd'}{index:05d}" for index, key in enumerate(keys)}

    arguments.out.mkdir(parents=True, exist_ok=True)
    with open(arguments.out / "cuts.tsv", "w") as table:
        table.write("# port\tregister or macro\tpin\tin base\tin patched\n")
        for key in keys:
            table.write(f"{names[key]}\t{key[0]}\t{key[1]}\t{'yes' if key in points['base'] else 'no'}\t"
                        f"{'yes' if key in points['patched'] else 'no'}\n")

    for side, netlist in designs.items():
        own = points[side]
        for name in [name for name, instance in netlist.instances.items()
                     if SEQUENTIAL.search(instance.master) or MACRO.search(instance.master)]:
            del netlist.instances[name]
        tie_net = "cut_tie_low"
        netlist.wires.append(tie_net)
        netlist.instances["cut_tie"] = Instance(TIE, "cut_tie", {"LO": [tie_net]})
        for key in keys:
            port = names[key]
            if direction[key] == "output":
                # The register's output: an input port, buffered onto its net
                netlist.ports[port] = ("input", "")
                netlist.port_order.append(port)
                if key in own:
                    cell = f"cut_buffer_{port}"
                    netlist.instances[cell] = Instance(BUFFER, cell, {"A": [port], "X": [own[key][1]]})
            else:
                # The register's input: an output port, buffered from its net
                netlist.ports[port] = ("output", "")
                netlist.port_order.append(port)
                source = own[key][1] if key in own else tie_net
                cell = f"cut_buffer_{port}"
                netlist.instances[cell] = Instance(BUFFER, cell, {"A": [source], "X": [port]})
        netlist.write(arguments.out / f"{side}.v",
                      f"{side} netlist cut at its registers and macros by eco/cut_registers.py from {netlist.path}")
    print(f"cut: {len(keys)} register and macro pins, {sum(1 for k in keys if direction[k] == 'input')} compared; "
          f"{len(points['base'])} in the base, {len(points['patched'])} in the patched netlist")


if __name__ == "__main__":
    main()
