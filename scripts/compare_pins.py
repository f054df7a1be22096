#!/usr/bin/env python3
"""Compare a block's LEF pins, die and pin order with a reference release."""

import argparse
import csv
import sys


def read_lef(path):
    size = None
    pins = []
    pin = None
    layer = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE" and pin is None:
                size = (words[1], words[3])
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
                layer = None
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                if layer is None:
                    sys.exit(f"{path}:{number}: RECT before any LAYER in pin {pin['name']}")
                pin["shapes"].append((layer, tuple(words[1:5])))
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                pins.append(pin)
                pin = None
            elif words[0] == "OBS":
                break
    if size is None:
        sys.exit(f"{path}: no SIZE line")
    if not pins:
        sys.exit(f"{path}: no pins")
    return size, pins


def read_order(path):
    with open(path, newline="") as table:
        rows = list(csv.DictReader(table))
    if not rows:
        sys.exit(f"{path}: no pins")
    return [(row["name"], row["edge"], row["layer"], row["order"]) for row in rows]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--reference-lef", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--reference-order", required=True)
    args = parser.parse_args()

    size, pins = read_lef(args.lef)
    reference_size, reference_pins = read_lef(args.reference_lef)
    problems = []

    # Compare the die
    if size != reference_size:
        problems.append(f"die {size[0]} x {size[1]} um, reference {reference_size[0]} x {reference_size[1]} um")

    # Compare the pins in file order
    names = [pin["name"] for pin in pins]
    reference_names = [pin["name"] for pin in reference_pins]
    if names != reference_names:
        missing = sorted(set(reference_names) - set(names))
        extra = sorted(set(names) - set(reference_names))
        problems.append(f"pin list differs: missing {missing[:5]}, extra {extra[:5]}"
                        + ("" if missing or extra else ", same pins in another order"))
    reference_by_name = {pin["name"]: pin for pin in reference_pins}
    for pin in pins:
        reference = reference_by_name.get(pin["name"])
        if reference is None:
            continue
        for key in ("direction", "use", "shapes"):
            if pin[key] != reference[key]:
                problems.append(f"pin {pin['name']}: {key} {pin[key]}, reference {reference[key]}")

    # Compare the pin order file
    order = read_order(args.order)
    reference_order = read_order(args.reference_order)
    if order != reference_order:
        changed = [new for new, old in zip(order, reference_order) if new != old]
        problems.append(f"pin order differs in {len(changed) + abs(len(order) - len(reference_order))} rows, "
                        f"first {changed[:1]}")

    shapes = sum(len(pin["shapes"]) for pin in pins)
    print(f"compare_pins: {len(pins)} pins with {shapes} shapes, die {size[0]} x {size[1]} um, "
          f"{len(order)} rows of pin order")
    for problem in problems:
        print(f"compare_pins: FAIL {problem}")
    if problems:
        sys.exit(1)
    print("compare_pins: PASS, pins, shapes, layers, order and die equal the reference")


if __name__ == "__main__":
    main()
