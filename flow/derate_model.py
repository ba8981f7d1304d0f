#!/usr/bin/env python3
"""Derate the clock-to-output arcs of a timing model"""
import math
import re
import sys

DERATE = re.compile(r"^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$", re.M)
OUTPUT_ARC_TYPES = ("rising_edge", "falling_edge")


def design_derates(sdc_path):
    """Early and late factors that the constraints set on the whole design"""
    found = {}
    for side, factor in DERATE.findall(open(sdc_path).read()):
        if side in found and found[side] != float(factor):
            raise SystemExit(f"derate_model: {sdc_path} sets two {side} derates")
        found[side] = float(factor)
    for side in ("early", "late"):
        if side not in found:
            raise SystemExit(f"derate_model: {sdc_path} sets no design-wide {side} derate")
    return found["early"], found["late"]


def group_end(lines, start):
    """Index of the line that closes the group opened on line start"""
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    raise SystemExit(f"derate_model: the group on line {start + 1} is not closed")


def output_arcs(lines):
    """Timing groups of the output pins, each as its pin, clock, type, line span and delay tables"""
    arcs = []
    pin = None
    direction = None
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        match = re.match(r'pin\("?([^")]+)"?\)\s*\{', line)
        if match:
            pin = match.group(1)
            direction = None
        match = re.match(r"direction\s*:\s*(\w+)", line)
        if match:
            direction = match.group(1)
        if not line.startswith("timing()"):
            index += 1
            continue
        end = group_end(lines, index)
        body = "".join(lines[index:end + 1])
        kind = re.search(r"timing_type\s*:\s*(\w+)", body)
        clock = re.search(r'related_pin\s*:\s*"([^"]+)"', body)
        if direction == "output" and kind and kind.group(1) in OUTPUT_ARC_TYPES:
            tables = []
            for table in range(index + 1, end):
                if re.match(r"\s*cell_(rise|fall)\(", lines[table]):
                    tables.append((table, group_end(lines, table)))
            arcs.append({"pin": pin, "clock": clock.group(1) if clock else "", "type": kind.group(1),
                         "tables": tables})
        index = end + 1
    return arcs


def table_values(lines, tables):
    values = []
    for start, end in tables:
        for line in lines[start + 1:end]:
            for quoted in re.findall(r'"([^"]*)"', line):
                values.extend(float(value) for value in quoted.split(","))
    return values


def scale_line(line, factor, rounding):
    def scale_quoted(match):
        scaled = [rounding(round(float(value) * factor * 100, 6)) / 100 for value in match.group(1).split(",")]
        return '"' + ",".join(f"{value:.2f}" for value in scaled) + '"'
    return re.sub(r'"([^"]*)"', scale_quoted, line)


def main():
    if len(sys.argv) != 4:
        print("usage: derate_model.py CONSTRAINTS.sdc WRITTEN.lib DERATED.lib")
        return 2
    sdc_path, written_path, derated_path = sys.argv[1:]
    early, late = design_derates(sdc_path)
    lines = open(written_path).read().splitlines(keepends=True)

    # Pair the early and the late arc of every output pin and clock edge
    pairs = {}
    for arc in output_arcs(lines):
        pairs.setdefault((arc["pin"], arc["clock"], arc["type"]), []).append(arc)
    if not pairs:
        raise SystemExit(f"derate_model: {written_path} has no clock-to-output arcs")
    for key, arcs in pairs.items():
        if len(arcs) != 2 or not all(arc["tables"] for arc in arcs):
            raise SystemExit(f"derate_model: {key[0]} from {key[1]} has {len(arcs)} arcs, not an early and a late one")
        first, second = (table_values(lines, arc["tables"]) for arc in arcs)
        if max(first) < max(second) and min(first) < min(second):
            arcs[0]["side"], arcs[1]["side"] = "early", "late"
        elif max(first) > max(second) and min(first) > min(second):
            arcs[0]["side"], arcs[1]["side"] = "late", "early"
        else:
            raise SystemExit(f"derate_model: {key[0]} from {key[1]} has no arc that is faster throughout")

    # Scale the delays, the early ones rounded down and the late ones up, and leave the transitions alone
    for arcs in pairs.values():
        for arc in arcs:
            factor, rounding = (early, math.floor) if arc["side"] == "early" else (late, math.ceil)
            for start, end in arc["tables"]:
                for index in range(start + 1, end):
                    lines[index] = scale_line(lines[index], factor, rounding)

    note = (f"/* Clock-to-output delays derated by {late:g} (late) and {early:g} (early) after writing, "
            f"as the block is timed. Clock tree paths are nominal. */\n")
    lines.insert(1 if lines[0].startswith("/*") else 0, note)
    with open(derated_path, "w") as output:
        output.writelines(lines)
    print(f"derate_model: {len(pairs)} output arc pairs of {written_path} derated by {early:g} and {late:g}, "
          f"written to {derated_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
