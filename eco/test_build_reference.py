#!/usr/bin/env python3
"""Run the reference build and the register-list check on bad inputs.

Each case must stop with its own message, and the good inputs must build:

- good: the real inputs build.
- live cell: a cell of the base that the reference keeps, listed for removal.
- colliding name: an empty prefix, so copied cells take names that the base uses.
- missing added register: the derived list without the first register that
  the patch adds, so that its readers in the patch find no driver. A patch
  that adds no register has no such case.
- missing changed register: the ECO's register list without its first
  pattern, for the check that the ECO's plan runs first.
- undriven input: a base with one gate deleted whose output an unchanged
  register reads.
- two drivers: a base in which one gate drives the net of another.

It also writes the derived list without the first changed register that the
base has (points_dropped.txt, and the register's name in
dropped_register.txt), for the closing comparison of the reference build,
which make runs.
"""

import argparse
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
from netlist import MACRO, SEQUENTIAL, Netlist, liberty_pins, plain, register_name  # noqa: E402


def run(command, log):
    result = subprocess.run(command, capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, type=Path)
    parser.add_argument("--patched", required=True, type=Path)
    parser.add_argument("--points", required=True, type=Path)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--registers", nargs="+", required=True)
    parser.add_argument("--work", required=True, type=Path)
    arguments = parser.parse_args()
    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)
    outputs, _ = liberty_pins(arguments.liberty)

    def build(case, base=None, points=None, prefix=None, remove=None):
        command = [sys.executable, str(HERE / "build_reference.py"), "--base", str(base or arguments.base),
                   "--patched", str(arguments.patched), "--points", str(points or arguments.points),
                   "--liberty", *arguments.liberty, "--prefix", arguments.prefix if prefix is None else prefix,
                   "--out", str(work / case)]
        if remove:
            command += ["--remove", str(remove)]
        return run(command, work / f"{case}.log")

    results = []

    def expect(case, code, text, message):
        failed = code != 0
        ok = failed and message in text if message else not failed
        last = text.strip().splitlines()[-1] if text.strip() else "(no output)"
        results.append(ok)
        print(f"{'pass' if ok else 'FAIL'}  {case}: exit {code}; {last}")

    # Good inputs
    code, text = build("good")
    expect("good inputs build", code, text, None)
    if code != 0:
        raise SystemExit("bad inputs: the good inputs did not build; see " + str(work / "good.log"))
    base = Netlist(arguments.base)
    reference = Netlist(work / "good" / "acm_backend.v")

    # A live cell of the base, listed for removal: the first gate, by name,
    # that the reference keeps and whose output a kept register reads
    loads = {}
    for instance in reference.instances.values():
        if SEQUENTIAL.search(instance.master):
            for pin, net in instance.nets():
                if pin.split("[")[0] not in outputs[instance.master]:
                    loads[net] = plain(instance.name)
    live = None
    for name in sorted(reference.instances):
        instance = reference.instances[name]
        if name in base.instances and not SEQUENTIAL.search(instance.master) and not MACRO.search(instance.master) \
                and any(net in loads for pin, net in instance.nets() if pin in outputs[instance.master]):
            live = name
            break
    (work / "live.txt").write_text(plain(live) + "\n")
    code, text = build("live_cell", remove=work / "live.txt")
    expect(f"live cell {plain(live)} listed for removal", code, text, "is to be removed, but")

    # No prefix: copied cells collide with the base's names
    code, text = build("colliding_name", prefix="")
    expect("empty prefix", code, text, "is used twice")

    # Sort the derived registers into changed and added ones
    point_lines = [line for line in arguments.points.read_text().splitlines()
                   if line.strip() and not line.startswith("#")]
    base_registers = {register_name(plain(name)) for name, instance in base.instances.items()
                      if SEQUENTIAL.search(instance.master)}
    derived = sorted({line.split("\t")[1] for line in point_lines if line.startswith("pin\t")})
    changed = [name for name in derived if name in base_registers]
    added = [name for name in derived if name not in base_registers]
    if not changed:
        raise SystemExit("bad inputs: the derived list holds no register of the base")

    # The derived list without one added register
    if added:
        lines = [line for line in point_lines if line.split("\t")[1] != added[0]]
        (work / "points_missing.txt").write_text("\n".join(lines) + "\n")
        code, text = build("missing_added_register", points=work / "points_missing.txt")
        expect(f"derived list without {added[0]}", code, text, "neither in the base nor listed as changed")
    else:
        print("note  derived list without an added register: not run, the patch adds no register")

    # The plan's list without its first pattern
    registers = arguments.registers[1:]
    code, text = run([sys.executable, str(HERE / "check_registers.py"), "--points", str(arguments.points),
                      "--patched", str(arguments.patched), "--registers", *registers],
                     work / "missing_changed_register.log")
    expect(f"plan's list without {arguments.registers[0]}", code, text, "changes, but the plan does not list it")

    # A base gate deleted whose output a register that the patch keeps reads
    for name in sorted(base.instances):
        instance = base.instances[name]
        if not SEQUENTIAL.search(instance.master) and not MACRO.search(instance.master) and name in reference.instances \
                and any(net in loads for pin, net in instance.nets() if pin in outputs[instance.master]):
            victim = name
            break
    broken = Netlist(arguments.base)
    del broken.instances[victim]
    broken.write(work / "base_undriven.v", f"base without {plain(victim)}, for a bad-input test")
    code, text = build("undriven_input", base=work / "base_undriven.v")
    expect(f"base without {plain(victim)}", code, text, "which nothing drives")

    # A base gate that drives the output net of another gate
    doubled = Netlist(arguments.base)
    gates = [name for name in sorted(doubled.instances) if name in reference.instances
             and not SEQUENTIAL.search(doubled.instances[name].master)
             and not MACRO.search(doubled.instances[name].master)
             and any(pin in outputs[doubled.instances[name].master] for pin in doubled.instances[name].pins)]
    first, second = doubled.instances[gates[0]], doubled.instances[gates[1]]
    first_pin = next(pin for pin in first.pins if pin in outputs[first.master])
    second_net = next(net for pin, net in second.nets() if pin in outputs[second.master])
    first.pins[first_pin] = [second_net]
    doubled.write(work / "base_doubled.v", f"base with {plain(first.name)} on the net of {plain(second.name)}")
    code, text = build("two_drivers", base=work / "base_doubled.v")
    expect(f"base with {plain(first.name)} driving {plain(second_net)}", code, text, "drivers")

    # The derived list without one changed register, for the closing comparison
    lines = [line for line in point_lines if line.split("\t")[1] != changed[0]]
    (work / "points_dropped.txt").write_text("\n".join(lines) + "\n")
    (work / "dropped_register.txt").write_text(changed[0] + "\n")

    print(f"bad inputs: {sum(results)} of {len(results)} cases as expected")
    if not all(results):
        raise SystemExit("bad inputs: FAILED")


if __name__ == "__main__":
    main()
