#!/usr/bin/env python3
"""Flat timing table"""

import argparse
import csv
import math
import sys
from pathlib import Path

COLUMNS = ("mode", "corner", "setup WNS ns", "setup TNS ns", "hold WNS ns", "hold TNS ns", "violating endpoints")
SLACKS = ("setup_wns_ns", "setup_tns_ns", "hold_wns_ns", "hold_tns_ns")
COUNTS = ("setup_violations", "hold_violations")


def say(message):
    print(f"flat_summary: {message}", flush=True)


def read_figures(folder, mode, corner):
    """Figures of one session, or the reason why there are none."""
    path = folder / "figures.txt"
    if not path.is_file():
        return None, "no figures, the session stopped"
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 2:
            return None, f"unparsed line in {path}: {line!r}"
        figures[words[0]] = words[1]
    if figures.get("mode") != mode or figures.get("corner") != corner:
        return None, f"{path} is of mode {figures.get('mode')} and corner {figures.get('corner')}"
    values = {}
    for name in SLACKS + COUNTS:
        if name not in figures:
            return None, f"{path} has no {name}"
        try:
            value = float(figures[name]) if name in SLACKS else int(figures[name])
        except ValueError:
            return None, f"unparsed {name} in {path}: {figures[name]!r}"
        if name in SLACKS and not math.isfinite(value):
            return None, f"{name} in {path} is {figures[name]}"
        values[name] = value
    return values, None


def fail_lines(folder):
    """The FAIL lines of a session's log, or its last lines where it has none."""
    log = folder / "flat_timing.log"
    if not log.is_file():
        return [f"no log at {log}"]
    lines = log.read_text(errors="replace").splitlines()
    failed = [line for line in lines if line.startswith("flat_timing: FAIL")]
    return failed[:12] if failed else [f"no FAIL line; the log ends: {line}" for line in lines[-5:]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=Path, help="folder of the sessions")
    parser.add_argument("--sessions", required=True, help="MODE_CORNER names, separated by spaces")
    args = parser.parse_args()

    rows = []
    problems = []
    for session in args.sessions.split():
        mode, _, corner = session.partition("_")
        folder = args.dir / session
        values, reason = read_figures(folder, mode, corner)
        if values is None:
            rows.append([mode, corner] + ["failed"] * 5)
            problems.append(f"{mode} at {corner}: {reason}")
            problems.extend(f"  {line}" for line in fail_lines(folder))
            continue
        violations = values["setup_violations"] + values["hold_violations"]
        rows.append([mode, corner] + [f"{values[name]:.4f}" for name in SLACKS] + [str(violations)])
        for kind in ("setup", "hold"):
            worst = values[f"{kind}_wns_ns"]
            if worst < 0 or values[f"{kind}_violations"] > 0:
                problems.append(f"{mode} at {corner}: {kind} slack {worst:.4f} ns, TNS {values[f'{kind}_tns_ns']:.4f} ns, "
                                f"{values[f'{kind}_violations']} violating endpoints")

    # Write the table
    args.dir.mkdir(parents=True, exist_ok=True)
    table = args.dir / "flat_timing.csv"
    with table.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(COLUMNS)
        writer.writerows(rows)
    widths = [max(len(str(row[index])) for row in [COLUMNS] + rows) for index in range(len(COLUMNS))]
    for row in [COLUMNS] + rows:
        print("  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)))
    say(f"wrote {table}")

    if not rows:
        say("FAIL no sessions were named")
        return 1
    if problems:
        for problem in problems:
            say(problem if problem.startswith("  ") else f"FAIL {problem}")
        return 1
    say(f"PASS, {len(rows)} sessions, no negative slack")
    return 0


if __name__ == "__main__":
    sys.exit(main())
