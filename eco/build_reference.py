#!/usr/bin/env python3
"""Build an ECO's reference netlist: the base netlist with the patch spliced in.

Inputs are the base (the synthesized netlist that the ECO's start layout
implements), the synthesis of the patched RTL and the list of points whose
next state the patch changes, as the register-paired comparison of the two
derives it. The changed registers, the registers that only the patched
synthesis has, and their fan-in cones back to registers, macros, ports and
constants are copied from the patched synthesis by register name. Copied
cells and nets get a prefix of their own; a copied register keeps its name
and drives the base's nets. Cells of the base that no load reads once the
changed points are rewired are removed. Everything else is the base as it
stands, so logic outside the patch keeps the base's structure.

The build stops on a removed cell that a load still reads, an input that
nothing drives, a net with two drivers and a name used twice.
"""

import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import (MACRO, SEQUENTIAL, Instance, Netlist, is_constant, liberty_pins, plain,  # noqa: E402
                     register_name)


def fail(message):
    raise SystemExit(f"reference: {message}")


def prefixed(net, prefix):
    return "\\" + prefix + net[1:] if net.startswith("\\") else prefix + net


def read_points(path):
    """The derived points: (owner, pin) for registers and macros, (port, None) for outputs."""
    points = set()
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "pin" and len(fields) == 3:
            points.add((fields[1], fields[2]))
        elif fields[0] == "output" and len(fields) == 2:
            points.add((fields[1], None))
        else:
            fail(f"unparsed line in {path}: {line}")
    if not points:
        fail(f"{path} lists no point")
    return points


def by_register(netlist):
    owners = {}
    for name, instance in netlist.instances.items():
        if SEQUENTIAL.search(instance.master) or MACRO.search(instance.master):
            owner = register_name(plain(name))
            if owner in owners:
                fail(f"two cells are named {owner} in {netlist.path}")
            owners[owner] = name
    return owners


def set_pin(instance, pin, net):
    """Connect one pin, or one bit of a bus pin, to net."""
    match = re.match(r"(\w+)\[(\d+)\]$", pin)
    if pin in instance.pins:
        instance.pins[pin] = [net]
    elif match and match.group(1) in instance.pins:
        nets = instance.pins[match.group(1)]
        nets[len(nets) - 1 - int(match.group(2))] = net
    else:
        fail(f"{plain(instance.name)} has no pin {pin}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, type=Path, help="netlist that the start layout implements")
    parser.add_argument("--patched", required=True, type=Path, help="synthesis of the patched RTL")
    parser.add_argument("--points", required=True, type=Path, help="derived points whose next state changes")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="prefix of copied cells and nets")
    parser.add_argument("--remove", type=Path,
                        help="cells of the base that must go besides those found dead, one name a line; "
                             "the build stops on a name that the base lacks or a cell that a load still reads")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    outputs, _ = liberty_pins(arguments.liberty)
    base = Netlist(arguments.base)
    patched = Netlist(arguments.patched)
    points = read_points(arguments.points)
    print(f"reference: base {len(base.instances)} cells, patched synthesis {len(patched.instances)} cells, "
          f"{len(points)} changed points")
    if base.ports != patched.ports:
        fail("the base and the patched synthesis have different ports")

    base_owners = by_register(base)
    patched_owners = by_register(patched)
    patched_drivers = collections.defaultdict(list)
    for name, instance in patched.instances.items():
        for pin, net in instance.nets():
            if pin.split("[")[0] in outputs[instance.master]:
                patched_drivers[net].append((name, pin))
    port_bits = base.port_bits()

    # Changed and added registers, macro pins and outputs
    changed = sorted({owner for owner, pin in points if pin is not None and owner in base_owners
                      and not MACRO.search(base.instances[base_owners[owner]].master)})
    added = sorted({owner for owner, pin in points if pin is not None and owner not in base_owners})
    macro_pins = sorted((owner, pin) for owner, pin in points if pin is not None and owner in base_owners
                        and MACRO.search(base.instances[base_owners[owner]].master))
    changed_outputs = sorted(owner for owner, pin in points if pin is None)
    for owner in changed + added:
        if owner not in patched_owners:
            fail(f"{owner} is listed but the patched synthesis has no such register")
    for owner, pin in macro_pins:
        if owner not in patched_owners:
            fail(f"macro {owner} is listed but the patched synthesis has no such macro")
    for port in changed_outputs:
        if port_bits.get(port) != "output":
            fail(f"{port} is listed as an output but is not one")
    print(f"reference: {len(changed)} registers change, {len(added)} are added, "
          f"{len(macro_pins)} macro pins and {len(changed_outputs)} outputs change")

    reference = base
    names = set(reference.instances)
    base_names = set(names)
    new_wires = []
    copied = {}
    net_map = {}

    def add_instance(instance):
        if instance.name in names:
            fail(f"the name {plain(instance.name)} is used twice")
        names.add(instance.name)
        reference.instances[instance.name] = instance

    # Output nets of the copied registers: a changed register drives the
    # base's nets, an added one nets of its own.
    register_outputs = {}
    for owner in changed + added:
        fresh = patched.instances[patched_owners[owner]]
        old = reference.instances.get(base_owners.get(owner, ""), None)
        old_nets = dict(old.nets()) if old else {}
        for pin, net in fresh.nets():
            if pin.split("[")[0] in outputs[fresh.master]:
                register_outputs[net] = old_nets.get(pin) or prefixed(net, arguments.prefix)
                if register_outputs[net] != old_nets.get(pin):
                    new_wires.append(register_outputs[net])

    def map_net(net):
        """The reference's net for a net of the patched synthesis."""
        if is_constant(net):
            return net
        if net in net_map:
            return net_map[net]
        drivers = patched_drivers.get(net, [])
        if not drivers:
            if port_bits.get(net) == "input":
                net_map[net] = net
                return net
            fail(f"net {plain(net)} of the patched synthesis has no driver")
        if len(drivers) > 1:
            fail(f"net {plain(net)} of the patched synthesis has {len(drivers)} drivers")
        name, pin = drivers[0]
        fresh = patched.instances[name]
        if SEQUENTIAL.search(fresh.master) or MACRO.search(fresh.master):
            owner = register_name(plain(name))
            if owner in changed or owner in added:
                net_map[net] = register_outputs[net]
                return net_map[net]
            if owner not in base_owners:
                fail(f"{owner} feeds the patch but is neither in the base nor listed as changed")
            old = dict(reference.instances[base_owners[owner]].nets())
            if pin not in old:
                fail(f"{owner} has no pin {pin} in the base")
            net_map[net] = old[pin]
            return old[pin]
        # A gate of the cone: copy it under the prefix
        copy = fresh.copy()
        copy.name = prefixed(name, arguments.prefix)
        copied[name] = copy
        for out_pin, out_net in fresh.nets():
            if out_pin.split("[")[0] in outputs[fresh.master]:
                net_map[out_net] = prefixed(out_net, arguments.prefix)
                new_wires.append(net_map[out_net])
        add_instance(copy)
        for in_pin, in_net in fresh.nets():
            target = net_map[in_net] if in_pin.split("[")[0] in outputs[fresh.master] else map_net(in_net)
            set_pin(copy, in_pin, target)
        return net_map[net]

    sys.setrecursionlimit(100000)

    # Replace each changed register by its copy, and add the added ones
    replaced = []
    for owner in changed + added:
        fresh = patched.instances[patched_owners[owner]]
        if owner in base_owners:
            replaced.append(base_owners[owner])
            names.discard(base_owners[owner])
            del reference.instances[base_owners[owner]]
        copy = fresh.copy()
        add_instance(copy)
    for owner in changed + added:
        copy = reference.instances[patched_owners[owner]]
        for pin, net in patched.instances[patched_owners[owner]].nets():
            if pin.split("[")[0] in outputs[copy.master]:
                set_pin(copy, pin, register_outputs[net])
            else:
                set_pin(copy, pin, map_net(net))

    # Changed macro input pins
    for owner, pin in macro_pins:
        fresh_nets = dict(patched.instances[patched_owners[owner]].nets())
        set_pin(reference.instances[base_owners[owner]], pin, map_net(fresh_nets[pin]))

    # Changed outputs: the base's driver lets go, the patched driver's cone takes over
    for port in changed_outputs:
        for instance in reference.instances.values():
            for pin, net in list(instance.nets()):
                if net == port and pin.split("[")[0] in outputs[instance.master] and instance.name not in \
                        {copy.name for copy in copied.values()}:
                    loose = prefixed(f"unread_{len(new_wires)}", arguments.prefix)
                    new_wires.append(loose)
                    set_pin(instance, pin, loose)
        drivers = patched_drivers.get(port, [])
        if len(drivers) != 1:
            fail(f"output {port} has {len(drivers)} drivers in the patched synthesis")
        name, pin = drivers[0]
        fresh = patched.instances[name]
        if SEQUENTIAL.search(fresh.master) or MACRO.search(fresh.master):
            continue
        map_net(port)
        set_pin(copied[name], pin, port)

    # Cells that no load reads any more, found on the rewired base
    loads = collections.Counter()
    for instance in reference.instances.values():
        for pin, net in instance.nets():
            if pin.split("[")[0] not in outputs[instance.master]:
                loads[net] += 1
    copied_names = {copy.name for copy in copied.values()}
    driver_of = {}
    for name, instance in reference.instances.items():
        for pin, net in instance.nets():
            if pin.split("[")[0] in outputs[instance.master]:
                driver_of[net] = name

    def output_nets(instance):
        return [net for pin, net in instance.nets() if pin.split("[")[0] in outputs[instance.master]]

    def take_out(name):
        instance = reference.instances.pop(name)
        names.discard(name)
        removed.append(name)
        freed = []
        for pin, net in instance.nets():
            if pin.split("[")[0] not in outputs[instance.master]:
                loads[net] -= 1
                if loads[net] == 0 and net in driver_of:
                    freed.append(driver_of[net])
        return freed

    removed = []
    stack = list(reference.instances)
    while stack:
        name = stack.pop()
        instance = reference.instances.get(name)
        if instance is None or name in copied_names or SEQUENTIAL.search(instance.master) \
                or MACRO.search(instance.master):
            continue
        nets = output_nets(instance)
        if nets and all(loads[net] == 0 and port_bits.get(net) != "output" for net in nets):
            stack.extend(take_out(name))
    found = len(removed)

    # Cells that the caller wants gone: each must have no load left
    if arguments.remove:
        for line in arguments.remove.read_text().splitlines():
            name = line.strip()
            if not name or name.startswith("#"):
                continue
            key = name if name in base_names else "\\" + name
            if key not in base_names:
                fail(f"{name} is to be removed, but it is not a cell of the base")
            if key not in reference.instances:
                continue
            for net in output_nets(reference.instances[key]):
                if loads[net] > 0 or port_bits.get(net) == "output":
                    fail(f"{name} is to be removed, but {loads[net]} loads still read its net {plain(net)}")
            take_out(key)

    # Structure of the result
    drivers = collections.Counter()
    used = set()
    for instance in reference.instances.values():
        for pin, net in instance.nets():
            used.add(net)
            if pin.split("[")[0] in outputs[instance.master]:
                drivers[net] += 1
    for net, bit in port_bits.items():
        if bit == "input":
            drivers[net] += 1
    for net, count in drivers.items():
        if count > 1 and not is_constant(net):
            fail(f"net {plain(net)} has {count} drivers")
    for instance in reference.instances.values():
        for pin, net in instance.nets():
            if pin.split("[")[0] not in outputs[instance.master] and not is_constant(net) and drivers[net] == 0:
                fail(f"input {pin} of {plain(instance.name)} reads net {plain(net)}, which nothing drives")
    for net, bit in port_bits.items():
        if bit == "output" and drivers[net] == 0:
            fail(f"output {net} is not driven")
    wires = []
    seen = set()
    for net in reference.wires + new_wires:
        if net in used and net not in seen and net not in port_bits:
            wires.append(net)
            seen.add(net)
    reference.wires = wires

    arguments.out.mkdir(parents=True, exist_ok=True)
    reference.write(arguments.out / "acm_backend.v",
                    f"ECO reference netlist, written by eco/build_reference.py\n"
                    f"base: {arguments.base}\npatched synthesis: {arguments.patched}\npoints: {arguments.points}")
    with open(arguments.out / "removed.txt", "w") as listing:
        listing.write("# base cells that no load reads once the patch is rewired, written by eco/build_reference.py\n")
        for name in removed:
            listing.write(plain(name) + "\n")
    masters = collections.Counter(copy.master for copy in copied.values())
    lines = [
        f"registers changed: {len(changed)}",
        f"registers added: {len(added)} ({', '.join(added)})",
        f"macro pins changed: {len(macro_pins)}",
        f"outputs changed: {len(changed_outputs)}",
        f"cone cells copied: {len(copied)}",
        f"base cells removed: {len(removed)} ({found} found dead, {len(removed) - found} listed)",
        f"reference cells: {len(reference.instances)} (base {len(Netlist(arguments.base).instances)})",
    ] + [f"  {master}: {count}" for master, count in sorted(masters.items())]
    with open(arguments.out / "reference.rpt", "w") as report:
        for line in lines:
            print(f"reference: {line}")
            report.write(line + "\n")


if __name__ == "__main__":
    main()
