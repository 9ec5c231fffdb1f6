#!/usr/bin/env python3
"""Four-state reset check on the bench's log."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as gates  # noqa: E402
import scan_shift  # noqa: E402

# Progress lines that show a run went through both resets
RESET_PHASES = {
    "resets": (
        "noise from an unknown start state",
        "both resets at their minimum length",
        "rst_n alone in mid-traffic, round 2",
        "ring_rst_n alone during a read",
        "ring_rst_n alone after a write",
        "both resets in mid-traffic, round 1",
    ),
}

# exit status of timeout when it stops the simulation
TIMED_OUT = 124

START = re.compile(r"\[0\] (\w+): seed (\d+), clk period ([\d.]+) ns$")
PROGRESS = re.compile(r"\[(\d+)\] (\w+): (.*)$")
UNKNOWN = re.compile(r"BENCH FAIL (\w+) cycle (\d+): (\w+) is unknown \((.*)\) after the reset has acted$")
UNKNOWN_CYCLES = re.compile(r"(\d+) cycles with an unknown control output$")
SUMMARY = re.compile(r"\d+ queries, \d+ result beats, \d+ fill beats, \d+ ring frames$")
FIGURE_CYCLES = re.compile(r"FIGURE cycles (\d+)$")


def say(message):
    print(f"four_state: {message}", flush=True)


def verdict(path, status_path):
    if not path.is_file():
        raise gates.CannotRun(f"no simulation log {path}")
    if not status_path.is_file() or not status_path.read_text().strip().isdigit():
        raise gates.CannotRun(f"no exit status of the simulation in {status_path}")
    status = int(status_path.read_text())
    say(f"reading {path}, simulation exit status {status}")
    lines = [line.rstrip() for line in path.read_text(errors="replace").splitlines()]

    # Find the run and its phases
    start = next((START.match(line) for line in lines if START.match(line)), None)
    if not start:
        raise gates.CannotRun(f"{path} has no start line of the bench: it did not compile or start")
    test = start.group(1)
    say(f"run {test}, seed {start.group(2)}, clk period {start.group(3)} ns")
    if test not in RESET_PHASES:
        say(f"FAIL the run {test} is not one that takes both resets from an unknown state ({', '.join(RESET_PHASES)})")
        return 1
    phases = [match.group(3) for match in map(PROGRESS.match, lines) if match and match.group(2) == test]

    misses = []
    for phase in RESET_PHASES[test]:
        if phase in phases:
            say(f"phase seen: {phase}")
        else:
            misses.append(f"the run never reached the phase '{phase}'")

    # Collect unknown outputs and other bench failures
    unknown = {}
    others = []
    for line in lines:
        match = UNKNOWN.match(line)
        if match:
            unknown.setdefault(match.group(3), (int(match.group(2)), match.group(4)))
        elif line.startswith("BENCH FAIL"):
            others.append(line)
    for name, (cycle, value) in sorted(unknown.items(), key=lambda item: item[1][0]):
        misses.append(f"{name} is unknown ({value}) from cycle {cycle}, after the reset has acted")
    counts = [int(match.group(1)) for match in (UNKNOWN_CYCLES.search(line) for line in phases) if match]
    if not counts:
        misses.append("the bench printed no count of cycles with an unknown control output")
    elif counts[-1] != 0:
        misses.append(f"the bench counted {counts[-1]} cycles with an unknown control output")
    for line in others[:5]:
        text = line[len("BENCH FAIL "):]
        misses.append(f"bench: {text[:160]}{' ...' if len(text) > 160 else ''}")

    # Check that the run reached its end
    cycles = [int(match.group(1)) for match in map(FIGURE_CYCLES.match, lines) if match]
    bench_lines = [line for line in lines if line.startswith("BENCH ")]
    if not any(SUMMARY.search(phase) for phase in phases) or not cycles:
        misses.append("the run stopped before its closing summary")
    if not bench_lines or bench_lines[-1] != "BENCH PASS":
        misses.append("the bench did not end with BENCH PASS")

    # A failed assertion of the design, an error or a time-out ends the simulation with a nonzero status
    if status == TIMED_OUT:
        misses.append("the simulation timed out")
    elif status != 0:
        misses.append(f"the simulation exited with status {status}, from an error or a failed assertion")

    if misses:
        for miss in misses:
            say(f"FAIL {miss}")
        say(f"FAIL: {len(misses)} miss{'es' if len(misses) != 1 else ''}")
        return 1

    say(f"PASS: no control output was unknown after the resets acted, in {cycles[-1]} cycles")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=("models", "verdict"))
    parser.add_argument("--out", type=Path)
    parser.add_argument("--log", type=Path)
    parser.add_argument("--status", type=Path)
    options = parser.parse_args()
    try:
        if options.step == "models":
            if not options.out:
                raise gates.CannotRun("models needs --out")
            written = scan_shift.kit_models(options.out)
            say(f"wrote {len(written)} model files to {options.out}")
            return 0
        if not options.log or not options.status:
            raise gates.CannotRun("verdict needs --log and --status")
        return verdict(options.log, options.status)
    except gates.CannotRun as error:
        say(f"cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
