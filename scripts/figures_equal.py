#!/usr/bin/env python3
"""Sign-off figures of a run against a recorded design's"""

import argparse
import csv
import json
import sys


def fail(message):
    print(f"figures_equal: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="a sign-off run's report.json")
    parser.add_argument("--record", required=True, help="runs/signoff.csv")
    parser.add_argument("--name", required=True, help="the recorded design to compare with")
    parser.add_argument("--figures", required=True, nargs="+")
    args = parser.parse_args()

    try:
        figures = json.load(open(args.report))["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the figures of {args.report}: {error}")
    recorded = {}
    with open(args.record) as handle:
        for row in csv.DictReader(handle):
            if row["name"] == args.name:
                recorded[row["figure"]] = row["value"]
    if not recorded:
        fail(f"{args.record} has no rows of {args.name}")

    misses = 0
    for figure in args.figures:
        if figure not in figures:
            fail(f"{figure} is not in {args.report}")
        if figure not in recorded:
            fail(f"{figure} of {args.name} is not in {args.record}")
        now = float(figures[figure])
        then = float(recorded[figure])
        if now == then:
            print(f"figures_equal: PASS {figure} {now:g}, as {args.name}")
        else:
            print(f"figures_equal: FAIL {figure} {now:g}, {args.name} has {then:g}")
            misses += 1
    print(f"figures_equal: {len(args.figures) - misses} of {len(args.figures)} figures equal those of {args.name}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
