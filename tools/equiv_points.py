#!/usr/bin/env python3
"""List the points where eqcheck found two cut netlists to differ.

Reads eqcheck's exit code and report.json for a comparison of two netlists
that eco/cut_registers.py cut at their registers, and cuts.tsv, which maps the
cut ports back to register or macro pins. Writes one line per differing
point: 'pin<TAB>register<TAB>pin' or 'output<TAB>port'.

Anything but a complete answer fails: an exit code other than 0 or 1, a
verdict that does not match it, points left open, broken, one-sided or
skipped, or as many differences as the job let eqcheck report (the list may
then be cut short).
"""

import argparse
import json
import sys
from pathlib import Path


def fail(message):
    raise SystemExit(f"equiv_points: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--exit", type=int, required=True, help="eqcheck's exit code")
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--cuts", type=Path, required=True)
    parser.add_argument("--limit", type=int, required=True, help="max_reported_differences of the job")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    if arguments.exit not in (0, 1):
        fail(f"eqcheck ended with exit code {arguments.exit}, which is no answer")
    if not arguments.report.is_file():
        fail(f"{arguments.report} is missing")
    report = json.loads(arguments.report.read_text())
    verdict = report.get("verdict")
    expected = "EQUIVALENT" if arguments.exit == 0 else "NOT-EQUIVALENT"
    if verdict != expected:
        fail(f"verdict {verdict} with exit code {arguments.exit}")
    comparison = report["comparison"]
    if comparison["compare_points_compared"] != comparison["compare_points_comparable"]:
        fail(f"{comparison['compare_points_compared']} of {comparison['compare_points_comparable']} points compared")
    for design in report["designs"]:
        points = design["compare_points"]
        for key in ("open", "broken", "one_sided", "agreed_open"):
            if points[key]:
                fail(f"design {design['index']} has {points[key]} points {key.replace('_', ' ')}")
        skipped = {key: value for key, value in points["skipped"].items() if value}
        if skipped:
            fail(f"design {design['index']} has skipped points: {skipped}")
    differences = comparison["differences"]
    if comparison["differences_found"] != len(differences):
        fail(f"{comparison['differences_found']} differences found but {len(differences)} reported")
    if len(differences) >= arguments.limit:
        fail(f"{len(differences)} differences reach the job's limit of {arguments.limit}; the list may be cut short")
    if arguments.exit == 1 and not differences:
        fail("not equivalent, but no difference is reported")

    cuts = {}
    for line in arguments.cuts.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        port, owner, pin = line.split("\t")[:3]
        cuts[port] = (owner, pin)
    lines = set()
    for difference in differences:
        name = difference.get("golden")
        if name != difference.get("candidate"):
            fail(f"difference pairs {name} with {difference.get('candidate')}")
        if name in cuts:
            lines.add("pin\t" + "\t".join(cuts[name]))
        else:
            lines.add(f"output\t{name}")
    with open(arguments.out, "w") as listing:
        listing.write(f"# points whose next state differs, from {arguments.report} (eqcheck exit {arguments.exit})\n")
        for line in sorted(lines):
            listing.write(line + "\n")
    print(f"equiv_points: {len(lines)} points differ; written to {arguments.out}")


if __name__ == "__main__":
    main()
