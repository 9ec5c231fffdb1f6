#!/usr/bin/env python3
"""Threshold-voltage mix of a netlist or DEF."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as gates  # noqa: E402

SLVT_SHARE_LIMIT = 28.0
ALLOWED_FLAVOURS = ("L", "SL")
KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_([A-Z]+)$")

# Tap, filler and decap cells carry no logic, so they are counted apart.
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")


def say(message):
    print(f"vt_share: {message}", flush=True)


def masters_of(path):
    """Master of every instance, from a DEF's components or a netlist's single module."""
    if path.suffix == ".def":
        return [component["master"] for component in gates.read_def_components(path).values()]
    if path.suffix in (".v", ".sv"):
        return [cell.master for cell in gates.read_netlist(path).cells.values()]
    raise gates.CannotRun(f"{path} is neither a DEF nor a Verilog netlist")


def tally(masters):
    flavours = Counter()
    physical = Counter()
    others = Counter()
    for master in masters:
        match = KIT_CELL.match(master)
        if not match:
            others[master] += 1
        elif match.group(1).startswith(PHYSICAL_CELLS):
            physical[match.group(2)] += 1
        else:
            flavours[match.group(2)] += 1
    return flavours, physical, others


def report(label, flavours, physical, others, known):
    logic = sum(flavours.values())
    share = 100.0 * flavours["SL"] / logic if logic else 0.0
    say(f"{label}: {logic} logic cells, LVT {flavours['L']}, SLVT {flavours['SL']} ({share:.2f}%), "
        f"other {logic - flavours['L'] - flavours['SL']}")
    if physical:
        say(f"{label}: {sum(physical.values())} tap, filler and decap cells set aside")
    if others:
        say(f"{label}: set aside as macros or blocks: "
            + ", ".join(f"{name} x{count}" for name, count in sorted(others.items())))
    misses = []
    for master in sorted(set(others) - known):
        misses.append(f"{label}: {master} is neither a kit cell, a macro nor a named block")
    if logic == 0:
        misses.append(f"{label}: no standard cells found")
    if share > SLVT_SHARE_LIMIT:
        misses.append(f"{label}: SLVT share {share:.2f}% over {SLVT_SHARE_LIMIT:g}%")
    for flavour, count in sorted((flavours + physical).items()):
        if flavour not in ALLOWED_FLAVOURS:
            misses.append(f"{label}: {count} cells of flavour {flavour}, only LVT and SLVT are allowed")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="DEF or netlist")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER[=FILE]",
                        help="a hardened block, counted apart, or as the cells in FILE for a flat figure")
    options = parser.parse_args()

    try:
        say(f"reading {options.design}")
        known = {name for name, view in gates.read_lefs(gates.kit_lefs()).items()
                 if view["class"].startswith("BLOCK")}
        known |= {entry.partition("=")[0] for entry in options.block}
        flavours, physical, others = tally(masters_of(options.design))
        misses = report(options.design.name, flavours, physical, others, known)

        # Expand the hardened blocks for the flat mix
        if any("=" in entry for entry in options.block):
            flat = Counter(flavours)
            flat_physical = Counter(physical)
            flat_others = Counter(others)
            for entry in options.block:
                master, _, path = entry.partition("=")
                if not path:
                    continue
                copies = flat_others.pop(master, 0)
                if copies == 0:
                    raise gates.CannotRun(f"{options.design} has no instance of {master}")
                say(f"reading {path} for {copies} copies of {master}")
                inner, inner_physical, inner_others = tally(masters_of(Path(path)))
                for _ in range(copies):
                    flat += inner
                    flat_physical += inner_physical
                    flat_others += inner_others
            misses += report("flat", flat, flat_physical, flat_others, known)
    except gates.CannotRun as error:
        say(f"cannot run: {error}")
        return 2

    for miss in misses:
        say(f"FAIL {miss}")
    if misses:
        return 1
    say(f"PASS: SLVT at most {SLVT_SHARE_LIMIT:g}% of cells, LVT otherwise")
    return 0


if __name__ == "__main__":
    sys.exit(main())
