#!/usr/bin/env python3
"""Layout comparison of two builds"""

import argparse
import difflib
import re
import sys

# The flow names the scan-in delay buffers with the Tcl clock, so two builds of one layout differ in those names
CLOCK_NAME = re.compile(r"scan_in_delay_(\d+)_\d+")


def def_lines(path):
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    named = sum(1 for line in lines if CLOCK_NAME.search(line))
    return [CLOCK_NAME.sub(r"scan_in_delay_\1_N", line) for line in lines], named


def compare_def(first, second):
    lines_a, named_a = def_lines(first)
    lines_b, named_b = def_lines(second)
    print(f"compare_layout: DEF {len(lines_a)} and {len(lines_b)} lines, {named_a} and {named_b} with clock-named buffers")
    changes = [line for line in difflib.unified_diff(lines_a, lines_b, n=0) if line[:1] in "+-" and line[:3] not in ("+++", "---")]
    if changes:
        print(f"compare_layout: DEF differs in {len(changes)} lines beyond the buffer names, first:")
        for line in changes[:6]:
            print("  " + line.rstrip()[:150])
        return False
    print("compare_layout: DEF equal beyond the buffer names")
    return True


def compare_gds(first, second):
    import klayout.db as db

    layouts = []
    for path in (first, second):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    diff = db.LayoutDiff()
    geometry = diff.compare(layouts[0], layouts[1], db.LayoutDiff.Silent | db.LayoutDiff.NoProperties)
    whole = diff.compare(layouts[0], layouts[1], db.LayoutDiff.Silent)
    print(f"compare_layout: GDS geometry {'equal' if geometry else 'DIFFERS'}, "
          f"properties {'equal' if whole else 'differ'}")
    return geometry


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="defs", nargs=2, required=True, metavar="DEF")
    parser.add_argument("--gds", nargs=2, metavar="GDS")
    arguments = parser.parse_args()

    # Compare the placement and wiring, then the drawn geometry
    same = compare_def(*arguments.defs)
    if arguments.gds:
        same = compare_gds(*arguments.gds) and same
    print("compare_layout: " + ("SAME" if same else "DIFFERENT"))
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main())
