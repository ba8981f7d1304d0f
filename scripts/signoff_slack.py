#!/usr/bin/env python3
"""Write the worst slack of each mode and corner from a sign-off report"""
import json
import re
import sys

GRADES = ("standard", "fast")

if len(sys.argv) != 5 or sys.argv[3] not in GRADES:
    raise SystemExit("usage: signoff_slack.py REPORT_JSON RUN_NAME standard|fast OUTPUT_TSV")
report_path, run_name, grade, output_path = sys.argv[1:]
report = json.load(open(report_path))

# Refuse a run of the other grade's configuration, whose name ends in _fast for the faster grade
configuration = report.get("name", "")
if configuration.endswith("_fast") != (grade == "fast"):
    raise SystemExit(f"signoff_slack: {report_path} is a run of {configuration}, not of the {grade} grade")
if "slack" not in report.get("checks", {}):
    raise SystemExit(f"signoff_slack: {report_path} holds no slack check")
figures = report["figures"]
items = {item["name"]: item for item in report["checks"]["slack"]["items"]}

# Take the worst over every endpoint from the figures, and the output ports from the slack items
rows = []
modes = sorted({name.split("/")[1] for name in items if name.startswith("setup/")})
for mode in modes:
    for corner in ("ss", "ff"):
        label = corner.upper()
        values = []
        for figure in ("setup", "hold"):
            key = f"{figure}_slack_{mode}_{label}_ns"
            if key not in figures:
                raise SystemExit(f"signoff_slack: {report_path} has no figure {key}")
            values.append(figures[key] * 1000)
        for check in ("output_setup", "output_hold"):
            name = f"{check}/{mode}/{label}"
            match = re.match(r"(-?[0-9.]+) ns", items.get(name, {}).get("text", ""))
            if not match:
                raise SystemExit(f"signoff_slack: {report_path} gives no slack for {name}")
            values.append(float(match.group(1)) * 1000)
        rows.append([mode, corner] + [f"{value:.3f}" for value in values])
if not rows:
    raise SystemExit(f"signoff_slack: {report_path} holds no timed mode")

with open(output_path, "w") as handle:
    handle.write("# Worst slack of dharwad_dfr at sign-off, in ps, written by 'make handoff-sdc-figures'\n")
    handle.write(f"# run: {run_name}\n")
    handle.write(f"# grade: {grade}\n")
    handle.write(f"# configuration: {configuration}\n")
    handle.write("\t".join(["mode", "corner", "setup", "hold", "output_setup", "output_hold"]) + "\n")
    for row in rows:
        handle.write("\t".join(row) + "\n")
print(f"signoff_slack: wrote {len(rows)} modes and corners of the {grade} grade to {output_path}")
