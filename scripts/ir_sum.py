#!/usr/bin/env python3
"""Static IR drop summed over the levels of the hierarchy."""

import argparse
import json
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")
RAN = ("pass", "fail", "open")
DROP_TEXT = re.compile(r"(\d+(?:\.\d+)?) %(?: \(at most (\d+(?:\.\d+)?)\))?(?:, (\d+(?:\.\d+)?) mV)?")

# The item texts carry four decimals
WORST_TOLERANCE = 0.001


def say(message):
    print(f"ir_sum: {message}", flush=True)


def read_level(name, folder, misses):
    """Drops of one level by rail, in percent, or None where the report cannot be read."""
    path = Path(folder) / "report.json"
    if not path.is_file():
        misses.append(f"{name}: no sign-off report {path}")
        return None
    try:
        report = json.loads(path.read_text())
    except (OSError, json.JSONDecodeError) as error:
        misses.append(f"{name}: {path} is not readable JSON ({error})")
        return None
    if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
        misses.append(f"{name}: {path} has no checks")
        return None
    say(f"{name}: reading {path}, verdict {report.get('verdict')}")

    # Check that the report is this level's and that its IR check ran
    if report.get("top") != name:
        misses.append(f"{name}: {path} is the report of {report.get('top')}")
    check = report["checks"].get("ir")
    if not isinstance(check, dict):
        misses.append(f"{name}: {path} has no ir check")
        return None
    status = check.get("status")
    if status not in RAN or "ir" in report.get("not_run", []):
        misses.append(f"{name}: the ir check did not run (status {status})")
        return None

    # Read each rail's drop from its item
    items = check.get("items")
    if not isinstance(items, list) or not all(isinstance(item, dict) for item in items):
        misses.append(f"{name}: the ir check's items are not a list of items")
        return None
    drops = {}
    rails = set()
    for item in items:
        item_name = str(item.get("name", ""))
        if not item_name.startswith("drop/"):
            continue
        rail = item_name[len("drop/"):]
        rails.add(rail)
        text = str(item.get("text", ""))
        match = DROP_TEXT.match(text)
        if not match:
            misses.append(f"{name}: unparsed text of {item_name}: {text[:80]}")
            continue
        drops[rail] = float(match.group(1))
        limit = f", its own limit {match.group(2)}%" if match.group(2) else ""
        millivolts = f", {match.group(3)} mV" if match.group(3) else ""
        say(f"{name}: {rail} {drops[rail]:.4f}%{millivolts}{limit} ({item.get('status')})")
    for rail in RAILS:
        if rail not in rails:
            misses.append(f"{name}: no drop/{rail} item in the ir check")

    # Compare the worst rail with the figure of the report
    figures = report.get("figures")
    worst = figures.get("ir_drop_pct") if isinstance(figures, dict) else None
    if drops and isinstance(worst, (int, float)):
        if abs(max(drops.values()) - worst) > WORST_TOLERANCE:
            misses.append(f"{name}: the worst rail {max(drops.values()):.4f}% differs from ir_drop_pct {worst:.4f}%")
    elif drops:
        misses.append(f"{name}: no ir_drop_pct figure")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, metavar="NAME=DIR")
    parser.add_argument("--limit", type=float, required=True, help="percent of the supply, for the sum of the levels")
    options = parser.parse_args()

    misses = []
    levels = {}
    for entry in options.level:
        name, _, folder = entry.partition("=")
        if not name or not folder:
            parser.error(f"--level {entry} is not NAME=DIR")
        levels[name] = read_level(name, folder, misses)

    # Add the levels' drops rail by rail
    rails = sorted(set(RAILS).union(*(drops for drops in levels.values() if drops)))
    for rail in rails:
        figures = {name: drops.get(rail) for name, drops in levels.items() if drops is not None}
        if len(figures) < len(levels) or None in figures.values():
            say(f"{rail}: not summed, a level has no figure")
            continue
        total = sum(figures.values())
        terms = " + ".join(f"{name} {value:.4f}%" for name, value in figures.items())
        say(f"{rail}: {terms} = {total:.4f}% (limit {options.limit}%)")
        if total > options.limit:
            misses.append(f"{rail}: the levels' drops add to {total:.4f}%, above {options.limit}%")

    if misses:
        for miss in misses:
            say(f"FAIL {miss}")
        say(f"FAIL: {len(misses)} miss{'es' if len(misses) != 1 else ''}")
        return 1
    say(f"PASS: every rail's summed drop is at most {options.limit}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
