#!/usr/bin/env python3
# Scan chains of a netlist

import argparse
import re
import sys

CHAINS = 16
BUFFER = re.compile(r"__(buf|bufbuf|clkbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|bufinv)_\d+$")
STATEMENT = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_netlist(path):
    """Return the drivers of nets by scan flops and buffers, aliases, scan flops and spare flops."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

    drivers = {}
    aliases = {}
    scan_flops = 0
    spares = {}
    for statement in re.split(r";", text):
        statement = statement.strip()
        if statement.startswith("assign "):
            left, right = statement[len("assign "):].split("=", 1)
            aliases[left.strip()] = right.strip()
            continue
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        cell, name, body = match.groups()
        pins = dict(CONNECTION.findall(body))
        if "SCD" in pins:
            if name.startswith("spare_"):
                spares[name] = pins
            else:
                scan_flops += 1
            if "Q" in pins:
                drivers[pins["Q"]] = ("flop", name, pins["SCD"])
        elif BUFFER.search(cell) and "X" in pins and "A" in pins:
            drivers[pins["X"]] = ("buffer", name, pins["A"])
        elif INVERTER.search(cell) and "Y" in pins and "A" in pins:
            drivers[pins["Y"]] = ("inverter", name, pins["A"])
        else:
            for pin, net in pins.items():
                if pin in ("X", "Y", "Q", "HI", "LO", "GCLK"):
                    drivers.setdefault(net, ("cell", f"{name} ({cell})", None))
                if pin in ("HI", "LO"):
                    drivers[net] = ("tie", name, pin)
    return drivers, aliases, scan_flops, spares


def resolve(net, aliases):
    while net in aliases:
        net = aliases[net]
    return net


def trace(output, drivers, aliases, visited):
    """Walk back from a scan output to the scan input that feeds it, adding its flops to visited."""
    net = output
    length = 0
    inverted = False
    seen = set()
    while True:
        net = resolve(net, aliases)
        port = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if port:
            if inverted:
                return None, length, f"an odd number of inverters stands before scan_in[{port.group(1)}]"
            return int(port.group(1)), length, ""
        if net not in drivers:
            return None, length, f"{net} has no scan driver"
        kind, name, source = drivers[net]
        if kind in ("cell", "tie"):
            return None, length, f"{net} is driven by {name}"
        if name in seen:
            return None, length, f"{name} closes a loop"
        seen.add(name)
        # Repair may put inverter pairs on a link, which pass the data unchanged
        if kind == "inverter":
            inverted = not inverted
        if kind == "flop":
            if inverted:
                return None, length, f"an odd number of inverters stands before {name}"
            length += 1
            visited.add(name)
        net = source


def check_spares(spares, drivers, aliases, chained):
    """Return (flop, fault) pairs of spare flops on a chain or with SCE or SCD off their cluster's tie."""
    faults = []
    for name, pins in sorted(spares.items()):
        cluster = re.fullmatch(r"(spare_\d+_\d+)_dff[rs]\d+", name)
        if not cluster:
            faults.append((name, "does not follow the cluster naming"))
            continue
        if name in chained:
            faults.append((name, "is on a chain"))
        tie = f"{cluster.group(1)}_tie1"
        for pin in ("SCE", "SCD"):
            net = resolve(pins.get(pin, ""), aliases)
            if drivers.get(net) != ("tie", tie, "LO"):
                faults.append((name, f"has {pin} on {net or 'no net'}, not on the LO of {tie}"))
    return faults


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("table", help="hex file of chain lengths, scan flops, spare flops and spare faults")
    args = parser.parse_args()

    print(f"scan_chains: reading {args.netlist}", flush=True)
    drivers, aliases, scan_flops, spares = read_netlist(args.netlist)
    print(f"scan_chains: {scan_flops} scan flops and {len(spares)} spare flops", flush=True)

    # Zero marks a chain whose output is not fed from its own input
    lengths = []
    chained = set()
    for index in range(CHAINS):
        start, length, problem = trace(f"scan_out[{index}]", drivers, aliases, chained)
        if start == index:
            print(f"scan_chains: chain {index:2d} has {length} flops")
            lengths.append(length)
        elif start is None:
            print(f"scan_chains: chain {index:2d} is open, {problem}, {length} flops before scan_out[{index}]")
            lengths.append(0)
        else:
            print(f"scan_chains: chain {index:2d} runs from scan_in[{start}], {length} flops")
            lengths.append(0)
    print(f"scan_chains: {sum(lengths)} flops on whole chains")

    # Spare flops stay off the chains with their scan pins tied low
    faults = check_spares(spares, drivers, aliases, chained)
    for name, fault in faults:
        print(f"scan_chains: FAIL spare flop {name} {fault}")
    faulty = len({name for name, _ in faults})
    print(f"scan_chains: {len(spares)} spare flops, {faulty} of them on a chain or with SCE or SCD off their tie")

    with open(args.table, "w") as handle:
        for value in lengths + [scan_flops, len(spares), faulty]:
            handle.write(f"{value:x}\n")


if __name__ == "__main__":
    main()
