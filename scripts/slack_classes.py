#!/usr/bin/env python3
"""Endpoints of a sign-off timing run under a slack, grouped by start and end register."""

import argparse
import pathlib
import re
import sys


def register(name):
    """Name a path end by its register or port, without the pin, bit indices or synthesis suffix."""
    if "/" in name:
        name = name.rsplit("/", 1)[0]
    else:
        name = "port " + name
    name = re.sub(r"\$_.*$", "", name)
    return re.sub(r"\[[0-9]+\]", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="a sign-off run's output folder")
    parser.add_argument("--below-ps", type=float, default=0.0)
    parser.add_argument("--modes", default="func_a func_b shift")
    args = parser.parse_args()

    failed = False
    print("mode\tcorner\tcheck\tendpoints\tworst_ps\tstart\tend\tworst_start\tworst_end")
    for mode in args.modes.split():
        for corner, kind in (("SS", "max"), ("FF", "min")):
            table = pathlib.Path(args.run) / "timing" / mode / corner / "sta.tsv"
            if not table.is_file():
                print(f"slack_classes: {table} is missing", file=sys.stderr)
                failed = True
                continue
            classes = {}
            rows = 0
            for line in table.read_text().splitlines():
                fields = line.split("\t")
                if fields[0] != "slack" or fields[1] != kind:
                    continue
                if len(fields) < 7:
                    print(f"slack_classes: unread line in {table}: {line}", file=sys.stderr)
                    failed = True
                    continue
                rows += 1
                slack = float(fields[4]) * 1000.0
                if slack >= args.below_ps:
                    continue
                key = (fields[2], register(fields[6]), register(fields[5]))
                count, worst, start, end = classes.get(key, (0, float("inf"), "", ""))
                if slack < worst:
                    worst, start, end = slack, fields[6], fields[5]
                classes[key] = (count + 1, worst, start, end)
            if rows == 0:
                print(f"slack_classes: no {kind} slack in {table}", file=sys.stderr)
                failed = True
            for (check, start, end), (count, worst, first, last) in sorted(classes.items(), key=lambda item: item[1][1]):
                print(f"{mode}\t{corner}\t{check}\t{count}\t{worst:.1f}\t{start}\t{end}\t{first}\t{last}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
