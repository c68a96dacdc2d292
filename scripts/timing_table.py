#!/usr/bin/env python3
"""Worst slack of each timing check by mode and corner, from a sign-off run's report.json.

Usage: timing_table.py SIGNOFF_FOLDER. Prints one row for each mode and corner with the worst setup, output setup,
hold and output hold slack, and the total negative slack of the paths listed in each corner's setup.rpt.
"""
import json
import pathlib
import re
import sys

folder = pathlib.Path(sys.argv[1])
report = json.loads((folder / "report.json").read_text())
if "slack" not in report["checks"]:
    sys.exit(f"no slack check in {folder}/report.json")

kinds = ("setup", "output_setup", "hold", "output_hold")
table = {}
for item in report["checks"]["slack"]["items"]:
    found = re.match(r"(\w+)/(\w+)/(\S+)$", item["name"])
    if not found or found.group(1) not in kinds:
        continue
    kind, mode, corner = found.groups()
    value = re.match(r"(-?[0-9.e+-]+) ns", item["text"])
    if not value:
        sys.exit(f"unparsed slack item: {item['name']}: {item['text']}")
    table.setdefault((mode, corner), {})[kind] = float(value.group(1))

if not table:
    sys.exit(f"no setup or hold items in {folder}/report.json")


def total_negative(mode, corner):
    path = folder / "timing" / mode / corner / "setup.rpt"
    if not path.exists():
        return "no report"
    slacks = [float(x) for x in re.findall(r"^\s+(-?\d+\.\d+)\s+slack \(", path.read_text(), re.M)]
    if not slacks:
        return "no paths"
    total = f"{sum(min(0.0, x) for x in slacks):.3f}"
    # every listed path failing means the report was cut off before the last failing one
    return total + " (partial)" if max(slacks) < 0 else total


print(f"{'mode':6s} {'corner':18s} {'setup':>9s} {'out setup':>9s} {'hold':>9s} {'out hold':>9s} {'setup TNS':>10s}")
for (mode, corner), row in sorted(table.items()):
    cells = " ".join(f"{row[kind]:9.4f}" if kind in row else f"{'none':>9s}" for kind in kinds)
    print(f"{mode:6s} {corner:18s} {cells} {total_negative(mode, corner):>10s}")
