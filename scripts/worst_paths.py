#!/usr/bin/env python3
"""Worst setup and hold path of each mode from a sign-off run's timing reports"""

import argparse
import pathlib
import re
import sys

CELL_LINE = re.compile(r"^\s*(?:\d+\s+)?(?:[\d.]+\s+){2,4}[\^v]\s+(\S+)\s+\((\S+)\)$")


def read_paths(path):
    """Paths of an STA report as (start, end, group, slack in ps, instances on the data path)"""
    paths = []
    block = None
    for line in path.read_text().splitlines():
        if line.startswith("Startpoint:"):
            block = {"start": line.split()[1], "cells": [], "clock": []}
        elif block is None:
            continue
        elif line.startswith("Endpoint:"):
            block["end"] = line.split()[1]
        elif line.startswith("Path Group:"):
            block["group"] = line.split(":", 1)[1].strip()
        elif "data arrival time" in line:
            block["arrived"] = True
        elif CELL_LINE.match(line) and "/" in CELL_LINE.match(line).group(1):
            name = CELL_LINE.match(line).group(1).rsplit("/", 1)[0]
            block["clock" if block.get("arrived") else "cells"].append(name)
        elif "slack (" in line:
            block["slack_ps"] = 1000.0 * float(line.split()[0])
            paths.append(block)
            block = None
    return paths


def depth(block):
    """Cells between the launching register or port and the capturing register, buffers included"""
    cells = []
    for name in block["cells"]:
        if not cells or cells[-1] != name:
            cells.append(name)
    # The launching clock's tree shows again in the capturing clock's path, and is left out
    skipped = {block["start"], block["end"].rsplit("/", 1)[0]} | set(block["clock"])
    return len([name for name in cells if name not in skipped])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing_dir", help="the timing folder of a sign-off run")
    parser.add_argument("--modes", nargs="+", default=["func_a", "func_b", "shift"])
    args = parser.parse_args()

    rows = []
    for mode in args.modes:
        for check, corner, report in (("setup", "SS", "setup.rpt"), ("hold", "FF", "hold.rpt")):
            path = pathlib.Path(args.timing_dir) / mode / corner / report
            if not path.is_file():
                sys.exit(f"worst_paths: {path} is missing")
            paths = read_paths(path)
            if not paths:
                sys.exit(f"worst_paths: no path could be read from {path}")
            worst = min(paths, key=lambda block: block["slack_ps"])
            rows.append((mode, check, corner, worst["start"], worst["end"], depth(worst), worst["slack_ps"]))
    print("mode\tcheck\tcorner\tstart\tend\tcells\tslack_ps")
    for row in rows:
        print("\t".join(str(value) for value in row[:6]) + f"\t{row[6]:.1f}")


if __name__ == "__main__":
    main()
