#!/usr/bin/env python3
# Case comparison for the counter write-back

import argparse
import sys
from pathlib import Path

FRAMES_DEMAPPED = 0x404
FRAMES_ABORTED = 0x408
HEADER_ERRORS = 0x40C
COUNTERS = (FRAMES_DEMAPPED, FRAMES_ABORTED, HEADER_ERRORS)
OP_WRITE = 1
OP_READ = 2
CORE_RESET_BIT = 27

# Cases that release 1.2 adds
NEW_CASES = {
    "counters": "the counter write-back tests",
}

# Files of existing cases in which the counter rule may change lines
COUNTED_READS = {
    ("axi", "axi.hex"): "a write to a counter now subtracts its bits 15:0, so the reads of that counter "
                        "up to the next core reset expect that much less",
}


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def command(line):
    word = int(line, 16)
    return {
        "start": field(word, 0, 20), "op": field(word, 20, 4), "address": field(word, 28, 12),
        "data": field(word, 52, 32), "expect": field(word, 84, 32), "rest": word & ~(((1 << 32) - 1) << 84),
    }


def core_resets(stim_lines):
    """Cycles in which rst_n falls."""
    low = [not field(int(line, 16), CORE_RESET_BIT, 1) for line in stim_lines]
    return [cycle for cycle, value in enumerate(low) if value and (cycle == 0 or not low[cycle - 1])]


def counted_read(old_lines, new_lines, number, resets):
    """Why line number of a command file may differ, or None."""
    old = command(old_lines[number])
    new = command(new_lines[number])
    if old["rest"] != new["rest"] or old["op"] != OP_READ or old["address"] not in COUNTERS:
        return None

    # Sum the writes to the same counter since its last core reset
    since = max([cycle for cycle in resets if cycle <= old["start"]], default=0)
    deducted = 0
    for line in old_lines[:number]:
        earlier = command(line)
        if earlier["op"] == OP_WRITE and earlier["address"] == old["address"] and earlier["start"] >= since:
            deducted += earlier["data"]
    if deducted & 0xFFFF and new["expect"] == (old["expect"] - deducted) & 0xFFFF:
        return "read of %03x less %04x" % (old["address"], deducted & 0xFFFF)
    return None


def first_difference(name, file_name, old_path, new_path):
    old_lines = old_path.read_text().splitlines()
    new_lines = new_path.read_text().splitlines()
    for number, (old, new) in enumerate(zip(old_lines, new_lines)):
        if old != new:
            return "%s/%s line %d: %s became %s" % (name, file_name, number + 1, old, new)
    return "%s/%s: %d lines became %d" % (name, file_name, len(old_lines), len(new_lines))


def data_lines(path):
    return [line.strip() for line in path.read_text().splitlines() if not line.startswith("//")]


def compare(committed, regenerated):
    faults = []

    # Match the case folders
    old_cases = {p.name for p in committed.iterdir() if p.is_dir()}
    new_cases = {p.name for p in regenerated.iterdir() if p.is_dir()}
    for name in sorted(old_cases - new_cases):
        faults.append("%s: case missing from %s" % (name, regenerated))
    for name in sorted(new_cases - old_cases):
        if name in NEW_CASES:
            print("case %s: new, %s" % (name, NEW_CASES[name]))
        else:
            faults.append("%s: new case that the counter rule does not explain" % name)

    for name in sorted(old_cases & new_cases):
        old_files = {p.name for p in (committed / name).iterdir()}
        new_files = {p.name for p in (regenerated / name).iterdir()}
        for missing in sorted(old_files ^ new_files):
            faults.append("%s/%s: file in only one of the two sets" % (name, missing))

        changed = 0
        for file_name in sorted(old_files & new_files):
            old_path = committed / name / file_name
            new_path = regenerated / name / file_name
            if old_path.read_text() == new_path.read_text():
                continue
            reason = COUNTED_READS.get((name, file_name))
            old_lines = data_lines(old_path)
            new_lines = data_lines(new_path)
            if reason is None or len(old_lines) != len(new_lines):
                faults.append(first_difference(name, file_name, old_path, new_path))
                continue

            # Explain each changed line, in file line numbers
            resets = core_resets(data_lines(committed / name / "stim.hex"))
            header = len(old_path.read_text().splitlines()) - len(old_lines)
            for number, (old, new) in enumerate(zip(old_lines, new_lines)):
                if old == new:
                    continue
                why = counted_read(old_lines, new_lines, number, resets)
                if why is None:
                    faults.append("%s/%s line %d: %s became %s" % (name, file_name, number + header + 1, old, new))
                else:
                    changed += 1
                    print("%s/%s line %d: %s" % (name, file_name, number + header + 1, why))
        if changed:
            print("case %s: %d lines changed by the counter rule" % (name, changed))
        elif any((name, file_name) in COUNTED_READS for file_name in old_files):
            faults.append("%s: no counter read changed, so the cases do not follow the counter rule" % name)
        else:
            print("case %s: unchanged" % name)

    return faults


def main():
    parser = argparse.ArgumentParser(description="Compare regenerated bench cases with the committed ones.")
    parser.add_argument("committed", type=Path)
    parser.add_argument("regenerated", type=Path)
    arguments = parser.parse_args()
    faults = compare(arguments.committed, arguments.regenerated)
    for fault in faults:
        print("compare_cases: %s" % fault)
    if faults:
        print("compare_cases: FAIL, %d differences that the counter rule does not explain" % len(faults))
        return 1
    print("compare_cases: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
