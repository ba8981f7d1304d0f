#!/usr/bin/env python3
"""Bound the power and IR drop of the faster grade from the standard grade's sign-off on the same layout.

Every cell of the block does per clock cycle what it does at the standard grade, so its dynamic energy per
cycle is unchanged and its dynamic power grows at most by the ratio of the clk_a periods. Leakage and the
fixed SRAM power do not grow. The static drop of a resistive grid fed at fixed points is a sum of the sink
currents with non-negative weights, so no node drops by more than that ratio times its standard drop.
"""

import argparse
import json
import re
import sys
import tomllib

LAYOUT_FILES = ("build/flow/final.def", "build/flow/final.gds", "build/synth/dharwad_dfr.v")


def grade_periods(path):
    """clk_a period of each grade in constraints/grade.tcl"""
    text = open(path).read()
    periods = {}
    for grade in ("standard", "fast"):
        match = re.search(r"\b" + grade + r"\s*\{[^}]*?set a_period ([0-9.]+)", text, re.S)
        if not match:
            raise SystemExit(f"fast_power_bound: no a_period for the {grade} grade in {path}")
        periods[grade] = float(match.group(1))
    return periods


def figure(report, check, name):
    try:
        return report["checks"][check]["figures"][name]["value"]
    except (KeyError, TypeError):
        raise SystemExit(f"fast_power_bound: the standard report has no {check} figure {name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("standard", help="report.json of the standard configuration's sign-off run")
    parser.add_argument("--fast", help="report.json of the faster configuration's run on the same layout")
    parser.add_argument("--grades", default="constraints/grade.tcl")
    parser.add_argument("--limits", default="signoff/dharwad_dfr_fast.limits.toml")
    args = parser.parse_args()

    report = json.load(open(args.standard))
    for check in ("power", "ir"):
        status = report.get("checks", {}).get(check, {}).get("status")
        if status != "pass":
            raise SystemExit(f"fast_power_bound: the standard run's {check} check did not pass ({status})")
    if args.fast:
        fast = json.load(open(args.fast))
        for name in LAYOUT_FILES:
            if report.get("inputs", {}).get(name) is None or report["inputs"][name] != fast.get("inputs", {}).get(name):
                raise SystemExit(f"fast_power_bound: the two runs did not judge the same {name}")

    periods = grade_periods(args.grades)
    ratio = periods["standard"] / periods["fast"]
    limit = tomllib.load(open(args.limits, "rb"))["limits"]["ir_drop_pct"]

    power = figure(report, "power", "power_mw")
    leakage = figure(report, "power", "leakage_power_mw")
    drop = figure(report, "ir", "ir_drop_pct")
    drop_mv = figure(report, "ir", "ir_drop_mv")
    power_bound = leakage + ratio * (power - leakage)
    drop_bound = ratio * drop

    print(f"fast_power_bound: clk_a {periods['standard']} ps standard, {periods['fast']} ps fast, ratio {ratio:.5f}")
    print(f"fast_power_bound: standard grade {power:.2f} mW, {drop:.3f}% ({drop_mv:.2f} mV)")
    print(f"FIGURE fast_power_bound_mw {power_bound:.2f}")
    print(f"FIGURE fast_ir_drop_bound_pct {drop_bound:.3f}")
    if drop_bound > limit:
        print(f"fast_power_bound: FAIL, the faster grade's drop may reach {drop_bound:.3f}%, above {limit}%")
        return 1
    print(f"fast_power_bound: PASS, the faster grade's drop is at most {drop_bound:.3f}% (limit {limit}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
