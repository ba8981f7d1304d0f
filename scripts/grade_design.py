#!/usr/bin/env python3
"""Design description of a speed grade"""

import argparse
import json
import os
import subprocess
import sys

# Clocks whose periods follow the grade: clk_a, and clk_fec in mode A, whose divider gives the clk_rx period
# on 48 of every 49 cycles, the period that the bench applies and the constraints time
GRADE_CLOCKS = {"clk_a": "a_period", "clk_fec": "a_period"}


def grade_periods(grade, constraints):
    script = "source {}; puts \"$a_period $fec_nominal_a\"".format(constraints)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True,
                            env=dict(os.environ, DFR_GRADE=grade))
    if result.returncode != 0:
        sys.exit("grade_design: the constraints did not give the {} periods: {}".format(grade, result.stderr.strip()))
    values = result.stdout.strip().splitlines()[-1].split()
    return dict(zip(("a_period", "fec_nominal_a"), (float(value) for value in values)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("grade")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--constraints", default="constraints/grade.tcl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true", help="compare with --out instead of writing it")
    arguments = parser.parse_args()

    # Take the standard description and the grade's periods in ps
    with open(arguments.design) as handle:
        design = json.load(handle)
    periods = grade_periods(arguments.grade, arguments.constraints)

    # Leave the period to sign-off, which adds +period_ns after a run's own plusargs; the bench
    # takes the first one, so a run that names it would keep it at every grade
    fixed = [entry for entry in design["bench"]["plusargs"] if "period_ns" in entry]
    if fixed:
        sys.exit("grade_design: FAIL, bench runs name their own clk_a period: {}".format(", ".join(fixed)))

    # Replace the periods of the clocks that follow the grade, in ns
    found = set()
    for clock in design["clocks"]:
        key = GRADE_CLOCKS.get(clock["port"])
        if key is None:
            continue
        period_ns = round(periods[key] / 1000.0, 6)
        clock["period_ns"] = period_ns
        clock["target_ns"] = period_ns
        found.add(clock["port"])
        print("grade_design: {} {} at {} ns".format(arguments.grade, clock["port"], period_ns))
    missing = set(GRADE_CLOCKS) - found
    if missing:
        sys.exit("grade_design: {} has no clock {}".format(arguments.design, ", ".join(sorted(missing))))
    text = json.dumps(design, indent=2) + "\n"

    # Write the description, or compare it with the committed one
    if arguments.check:
        try:
            with open(arguments.out) as handle:
                committed = handle.read()
        except OSError as error:
            sys.exit("grade_design: FAIL, {} cannot be read ({})".format(arguments.out, error))
        if committed != text:
            sys.exit("grade_design: FAIL, {} differs from {} at the {} grade; run make design-grades"
                     .format(arguments.out, arguments.design, arguments.grade))
        print("grade_design: PASS, {} is current".format(arguments.out))
        return
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print("grade_design: wrote {}".format(arguments.out))


if __name__ == "__main__":
    main()
