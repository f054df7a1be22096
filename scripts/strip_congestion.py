#!/usr/bin/env python3
"""Sum the global route's overflow by band of the core.

Reads a congestion report written by global_route -congestion_report_file
and prints, for the AXI strip (y at or above STRIP_Y) and the rest, the
number of overflowing gcell edges and the tracks short, horizontal and
vertical apart. Fails on any entry it cannot read.
"""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: strip_congestion.py CONGESTION_REPORT STRIP_Y_UM")
    path, strip_y = sys.argv[1], float(sys.argv[2])
    sums = {}
    entries = 0
    kind = None
    short = None
    with open(path) as report:
        for line in report:
            line = line.strip()
            match = re.match(r"violation type: (Horizontal|Vertical) congestion$", line)
            if match:
                kind, short = match.group(1), None
                continue
            match = re.match(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$", line)
            if match:
                short = int(match.group(3))
                continue
            match = re.match(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)", line)
            if match:
                if kind is None or short is None:
                    sys.exit(f"{path}: a bbox without its type or usage: {line}")
                band = "strip" if float(match.group(2)) >= strip_y else "rest"
                edges, tracks = sums.get((band, kind), (0, 0))
                sums[(band, kind)] = (edges + 1, tracks + short)
                entries += 1
                kind, short = None, None
                continue
            if line.startswith("srcs:") or not line:
                continue
            sys.exit(f"{path}: unread line: {line}")
    if entries == 0:
        sys.exit(f"{path}: no congestion entries")
    for band in ("strip", "rest"):
        for kind in ("Horizontal", "Vertical"):
            edges, tracks = sums.get((band, kind), (0, 0))
            print(f"{band}: {kind.lower()} overflow on {edges} gcell edges, {tracks} tracks short")


if __name__ == "__main__":
    main()
