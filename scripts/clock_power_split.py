#!/usr/bin/env python3
"""Split the clock network's power into the parts that always run and those behind gates.

Reads the per-instance power table of a sign-off run (instance, cell,
internal_w, switching_w, leakage_w, total_w) and the list of clock tree
cells that the corner report writes (instance, cell, clock, part, with the
part running, gate or gated), and prints each clock's power by part in mW.
Fails where a clock tree cell has no power row or a row cannot be read.
"""
import csv
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: clock_power_split.py INSTANCE_POWER_TSV CLOCK_CELLS_TSV")
    power = {}
    with open(sys.argv[1], newline="") as table:
        rows = csv.DictReader(table, delimiter="\t")
        for row in rows:
            try:
                power[row["instance"]] = float(row["total_w"])
            except (KeyError, TypeError, ValueError):
                sys.exit(f"{sys.argv[1]}: unread row {row}")
    if not power:
        sys.exit(f"{sys.argv[1]}: no instances")
    sums = {}
    counts = {}
    with open(sys.argv[2], newline="") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            name = row["instance"].replace("\\", "")
            if name not in power:
                sys.exit(f"clock cell {name} has no power row")
            key = (row["clock"], row["part"])
            if row["part"] not in ("running", "gate", "gated"):
                sys.exit(f"clock cell {name} has the unknown part {row['part']}")
            sums[key] = sums.get(key, 0.0) + power[name]
            counts[key] = counts.get(key, 0) + 1
    if not sums:
        sys.exit(f"{sys.argv[2]}: no clock cells")
    total = 0.0
    for clock in ("clk", "axi_clk"):
        for part in ("running", "gate", "gated"):
            value = sums.get((clock, part), 0.0) * 1000.0
            total += value
            print(f"{clock}: {part}: {counts.get((clock, part), 0)} cells, {value:.3f} mW")
    running = sum(v for (c, p), v in sums.items() if p in ("running", "gate")) * 1000.0
    gated = sum(v for (c, p), v in sums.items() if p == "gated") * 1000.0
    print(f"always running (buffers before the gates and the gates): {running:.3f} mW")
    print(f"gated (buffers behind the gates): {gated:.3f} mW")
    print(f"clock tree cells in all: {total:.3f} mW")


if __name__ == "__main__":
    main()
