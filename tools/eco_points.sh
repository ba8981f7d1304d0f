#!/usr/bin/env bash
# Points where a patched netlist differs from the released one: TOP WORK_FOLDER OLD NEW LIST

set -uo pipefail

if [[ $# -ne 5 ]]; then
    echo "usage: eco_points.sh TOP WORK_FOLDER OLD_NETLIST NEW_NETLIST POINT_LIST"
    exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
work=$2
list=$5

# Prove the two netlists register by register. Only exit 1, a difference found, gives points.
"$here/equivalence_netlists.sh" "$1" "$work" "$3" "$4"
status=$?
if [[ $status -ne 1 ]]; then
    echo "eco_points: the equivalence check ended with exit $status, not with a difference"
    exit 1
fi

# Take every differing point from the checker's report, in the new netlist's names. The report
# lists at most 16, so a larger count in the log stops the ECO.
python3 - "$work/report.json" "$list" "$work/check.log" <<'PYTHON'
import json
import re
import sys

report = json.load(open(sys.argv[1]))
failing = report.get("diagnosis", {}).get("failing")
if not failing:
    sys.exit("eco_points: the report lists no differing point")
counts = re.findall(r"points that differ, with registers paired by name or behaviour \((\d+)\)", open(sys.argv[3]).read())
if not counts:
    sys.exit("eco_points: the log gives no count of differing points")
if int(counts[-1]) != len(failing):
    sys.exit(f"eco_points: the report names {len(failing)} of {counts[-1]} differing points")
points = sorted({entry["candidate"] for entry in failing})
with open(sys.argv[2], "w") as listing:
    listing.write("# points that differ, from the equivalence check of the released and patched netlists\n")
    for point in points:
        listing.write(point + "\n")
print(f"eco_points: {len(points)} points differ")
PYTHON
