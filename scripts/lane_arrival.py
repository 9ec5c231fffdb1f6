#!/usr/bin/env python3
"""Clock arrival at a lane's port registers against a reference lane."""

import argparse
import sys
from pathlib import Path

# A lane is a drop-in for the top whose tree was balanced against the reference lane.
MEAN_WINDOW_PS = 5.0
CORNERS = ("slow", "fast")

TEXT_FIELDS = {"label", "database", "parasitics", "constraints", "mode", "corner"}
COUNT_FIELDS = {"input_registers", "output_registers", "registers"}
TIME_FIELDS = {"mean", "spread", "earliest", "latest"}
KINDS = {"input", "output", "both"}

# Stated figures are written to 1 fs, so a larger difference from the register lines is a fault.
ROUNDING_PS = 0.01


class CannotRun(Exception):
    pass


def say(message):
    print(f"lane_arrival: {message}", flush=True)


def read_figures(path):
    """Figures of one lane at one corner, checked against their own register lines."""
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"missing file {path}")
    figures = {"registers_listed": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        try:
            if key in TEXT_FIELDS and len(words) == 2:
                figures[key] = words[1]
            elif key in COUNT_FIELDS and len(words) == 2:
                figures[key] = int(words[1])
            elif key in TIME_FIELDS and len(words) == 2:
                figures[key] = float(words[1])
            elif key == "register" and len(words) == 4 and words[1] in KINDS:
                figures["registers_listed"].append((words[1], words[2], float(words[3])))
            else:
                raise ValueError
        except ValueError:
            raise CannotRun(f"{path}:{number}: unparsed line '{line.strip()}'") from None

    missing = sorted((TEXT_FIELDS | COUNT_FIELDS | TIME_FIELDS) - figures.keys())
    if missing:
        raise CannotRun(f"{path}: no {', '.join(missing)}")
    listed = figures["registers_listed"]
    if figures["registers"] <= 0 or not listed:
        raise CannotRun(f"{path}: no port registers")
    if len(listed) != figures["registers"]:
        raise CannotRun(f"{path}: {figures['registers']} registers stated, {len(listed)} listed")
    for kind in ("input", "output"):
        counted = sum(1 for entry in listed if entry[0] in (kind, "both"))
        if counted != figures[f"{kind}_registers"]:
            raise CannotRun(f"{path}: {figures[f'{kind}_registers']} {kind} registers stated, {counted} listed")
    if figures["input_registers"] <= 0 or figures["output_registers"] <= 0:
        raise CannotRun(f"{path}: no port registers of one kind")

    times = [entry[2] for entry in listed]
    derived = {
        "mean": sum(times) / len(times),
        "earliest": min(times),
        "latest": max(times),
        "spread": max(times) - min(times),
    }
    for key, value in derived.items():
        if abs(value - figures[key]) > ROUNDING_PS:
            raise CannotRun(f"{path}: {key} {figures[key]:.3f} stated, {value:.3f} from the register lines")
    if figures["corner"] not in CORNERS:
        raise CannotRun(f"{path}: unknown corner '{figures['corner']}'")
    return figures


def by_corner(paths, role):
    found = {}
    for path in paths:
        figures = read_figures(path)
        corner = figures["corner"]
        if corner in found:
            raise CannotRun(f"two {role} files of corner {corner}")
        found[corner] = figures
    missing = [corner for corner in CORNERS if corner not in found]
    if missing:
        raise CannotRun(f"no {role} figures at {', '.join(missing)}")
    return found


def describe(figures):
    return (f"{figures['label']} mean {figures['mean']:.2f} ps, spread {figures['spread']:.2f} ps "
            f"({figures['earliest']:.2f} to {figures['latest']:.2f}) over {figures['registers']} registers "
            f"({figures['input_registers']} input, {figures['output_registers']} output)")


def compare(lane, reference, window):
    faults = []
    for corner in CORNERS:
        ours, theirs = lane[corner], reference[corner]
        say(f"{corner}: lane {describe(ours)}")
        say(f"{corner}: reference {describe(theirs)}")
        if ours["mode"] != theirs["mode"]:
            faults.append(f"{corner}: lane timed in mode {ours['mode']}, reference in {theirs['mode']}")
        shift = ours["mean"] - theirs["mean"]
        side = "later" if shift >= 0 else "earlier"
        if abs(shift) > window:
            faults.append(f"{corner}: mean {abs(shift):.2f} ps {side} than the reference's, beyond {window:g} ps")
        else:
            say(f"{corner}: mean {abs(shift):.2f} ps {side} than the reference's, within {window:g} ps")
        widening = ours["spread"] - theirs["spread"]
        if widening > 0:
            faults.append(f"{corner}: spread {ours['spread']:.2f} ps, {widening:.2f} ps wider than the "
                          f"reference's {theirs['spread']:.2f} ps")
        else:
            say(f"{corner}: spread {ours['spread']:.2f} ps, no wider than the reference's {theirs['spread']:.2f} ps")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", nargs="+", required=True, help="figures of the lane, one file a corner")
    parser.add_argument("--reference", nargs="+", required=True, help="figures of the reference lane")
    parser.add_argument("--mean-window", type=float, default=MEAN_WINDOW_PS, help="largest mean shift, ps")
    arguments = parser.parse_args()

    try:
        lane = by_corner(arguments.lane, "lane")
        reference = by_corner(arguments.reference, "reference")
        faults = compare(lane, reference, arguments.mean_window)
    except CannotRun as error:
        say(f"FAIL cannot run: {error}")
        return 1
    for fault in faults:
        say(f"FAIL {fault}")
    if faults:
        say(f"{len(faults)} faults")
        return 1
    say("PASS at every corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
