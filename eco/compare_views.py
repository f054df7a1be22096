#!/usr/bin/env python3
# Port timing of two Liberty models

import argparse
import re
import sys


def pin_bodies(path):
    text = open(path).read()
    bodies = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', text):
        depth = 1
        index = match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        bodies[match.group(1)] = text[match.end():index]
    return bodies


def worst_arcs(body):
    arcs = {}
    for timing in re.finditer(r'timing\(\)\s*\{(.*?)\n\s*\}\s*\n\s*\}', body, re.S):
        group = timing.group(1)
        kind = re.search(r'timing_type\s*:\s*(\w+)', group)
        related = re.search(r'related_pin\s*:\s*"?(\w+)"?', group)
        kind = kind.group(1) if kind else "combinational"
        values = [float(number) for number in re.findall(r'-?\d+\.\d+(?:e-?\d+)?', group.split("{", 1)[-1])]
        if values:
            key = f"{kind}/{related.group(1) if related else ''}"
            arcs[key] = max(arcs.get(key, -1e9), max(values))
    return arcs


def main():
    parser = argparse.ArgumentParser(description="List the ports whose worst timing arc moved between two models.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--least_ps", type=float, default=10.0)
    arguments = parser.parse_args()
    before = pin_bodies(arguments.before)
    after = pin_bodies(arguments.after)
    if set(before) != set(after):
        print(f"compare_views: pins differ: {sorted(set(before) ^ set(after))}")
        sys.exit(1)
    moved = 0
    for pin in sorted(before):
        old = worst_arcs(before[pin])
        new = worst_arcs(after[pin])
        if set(old) != set(new):
            print(f"{pin}: arcs differ: {sorted(set(old) ^ set(new))}")
            moved += 1
            continue
        for arc in sorted(old):
            change = (new[arc] - old[arc]) * 1000.0
            if abs(change) >= arguments.least_ps:
                print(f"{pin:24s} {arc:28s} {old[arc]:8.3f} {new[arc]:8.3f} {change:+8.1f} ps")
                moved += 1
    print(f"compare_views: {len(before)} pins, {moved} arcs moved by {arguments.least_ps:g} ps or more")


if __name__ == "__main__":
    main()
