#!/usr/bin/env python3
"""Check an ECO plan's register list against the derived list of changed points.

The plan names its changed and added registers by pattern (* allowed). The
patterns are expanded on the registers of the patched synthesis, and the
result must equal the registers of the derived list, which the
register-paired comparison of the base with the patched synthesis wrote.
The plan copies register cones only, so a derived output or macro input pin
fails too.
"""

import argparse
import fnmatch
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import MACRO, SEQUENTIAL, Netlist, plain, register_name  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--points", required=True, type=Path, help="derived points")
    parser.add_argument("--patched", required=True, type=Path, help="synthesis of the patched RTL")
    parser.add_argument("--registers", nargs="+", required=True, help="the plan's registers (* allowed)")
    parser.add_argument("--out", type=Path, help="stamp written when the lists agree")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.patched)
    registers = {register_name(plain(name)) for name, instance in netlist.instances.items()
                 if SEQUENTIAL.search(instance.master)}
    macros = {register_name(plain(name)) for name, instance in netlist.instances.items()
              if MACRO.search(instance.master)}
    planned = set()
    for pattern in arguments.registers:
        matched = {name for name in registers if fnmatch.fnmatchcase(name, pattern)}
        if not matched:
            raise SystemExit(f"registers: no register of {arguments.patched} matches {pattern}")
        planned |= matched

    derived = set()
    other = []
    for line in arguments.points.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "pin" and len(fields) == 3 and fields[1] not in macros:
            derived.add(fields[1])
        elif fields[0] in ("pin", "output"):
            other.append(" ".join(fields[1:]))
        else:
            raise SystemExit(f"registers: unparsed line in {arguments.points}: {line}")

    failed = False
    for name in sorted(derived - planned):
        print(f"registers: {name} changes, but the plan does not list it")
        failed = True
    for name in sorted(planned - derived):
        print(f"registers: the plan lists {name}, but its next state does not change")
        failed = True
    for point in other:
        print(f"registers: {point} changes, and the plan copies register cones only")
        failed = True
    if failed:
        raise SystemExit("registers: FAILED, the plan's list differs from the derived list")
    print(f"registers: the plan's {len(planned)} registers equal the derived list")
    if arguments.out:
        arguments.out.write_text(f"{len(planned)} registers\n")


if __name__ == "__main__":
    main()
