#!/usr/bin/env python3
# Spare island sites

import argparse
import math
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from netlist import CannotRun, kit_lefs, read_def_components, read_lefs  # noqa: E402

# One island's cells and their row length, in um
ISLAND_WIDTH = 8.37
ISLAND_CELLS = 18


def say(text):
    print(f"islands: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--share", type=float, default=1.75, help="spare logic cells, percent of placed cells")
    parser.add_argument("--cover", type=float, default=30.0, help="greatest distance from a cell to a site, um")
    parser.add_argument("--window", type=float, default=3.0, help="half width of a site's fill window, um")
    parser.add_argument("--room", type=float, default=3.0, help="free area a site needs, in islands")
    parser.add_argument("--step", type=float, default=1.0, help="candidate grid, um")
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    try:
        masters = read_lefs(kit_lefs() + args.lef)
        components = read_def_components(args.def_path)
    except CannotRun as error:
        say(f"FAIL cannot run: {error}")
        return 2

    # Sort the placed cells into logic and fill
    logic = []
    fill = []
    for name, component in components.items():
        master = masters.get(component["master"])
        if master is None:
            say(f"FAIL cannot run: no LEF for {component['master']} of {name}")
            return 2
        if component["at"] is None:
            continue
        width, height = master["size"]
        x, y = component["at"]
        if component["orientation"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        centre = (x + width / 2, y + height / 2)
        kind = master["class"]
        if kind == "CORE SPACER":
            fill.append((centre, width * height))
        elif kind == "CORE" and name.startswith("spare_"):
            say(f"FAIL {args.def_path} already holds spare {name}")
            return 1
        elif kind == "CORE":
            logic.append(centre)
    if not logic or not fill:
        say(f"FAIL cannot run: {len(logic)} logic cells and {len(fill)} fill cells in {args.def_path}")
        return 2
    logic = numpy.array(logic)
    count = math.ceil(args.share / 100 * len(logic) / ISLAND_CELLS)
    say(f"{len(logic)} placed logic cells, {len(fill)} fill cells; {count} islands for {args.share}%")

    # Map the free area
    step = args.step
    x_low = min(logic[:, 0].min(), min(point[0] for point, _ in fill)) - step
    y_low = min(logic[:, 1].min(), min(point[1] for point, _ in fill)) - step
    x_high = max(logic[:, 0].max(), max(point[0] for point, _ in fill)) + step
    y_high = max(logic[:, 1].max(), max(point[1] for point, _ in fill)) + step
    columns = int((x_high - x_low) / step) + 1
    rows = int((y_high - y_low) / step) + 1
    free = numpy.zeros((columns, rows))
    for (x, y), area in fill:
        free[int((x - x_low) / step), int((y - y_low) / step)] += area

    # Keep the grid points with room for an island nearby
    reach = int(round(args.window / step))
    padded = numpy.pad(free, reach)
    window = numpy.zeros_like(free)
    for dx in range(2 * reach + 1):
        for dy in range(2 * reach + 1):
            window += padded[dx:dx + columns, dy:dy + rows]
    need = args.room * ISLAND_WIDTH * 0.27
    sites = numpy.argwhere(window >= need)
    if not len(sites):
        say(f"FAIL no grid point has {need:.1f} um2 of fill within {args.window} um")
        return 1
    sites = numpy.column_stack([x_low + (sites[:, 0] + 0.5) * step, y_low + (sites[:, 1] + 0.5) * step])
    say(f"{len(sites)} candidate sites with {need:.1f} um2 of fill within {args.window} um")

    # Weigh the logic by 2 um bins
    bins = {}
    for x, y in logic:
        key = (int(x // 2), int(y // 2))
        bins[key] = bins.get(key, 0) + 1
    points = numpy.array([((key[0] + 0.5) * 2, (key[1] + 0.5) * 2) for key in bins])
    weights = numpy.array(list(bins.values()), dtype=float)
    distance = numpy.abs(sites[:, None, 0] - points[None, :, 0]) + numpy.abs(sites[:, None, 1] - points[None, :, 1])

    # Cover every cell, most uncovered cells first
    chosen = []
    uncovered = numpy.ones(len(points), dtype=bool)
    while uncovered.any():
        gain = ((distance <= args.cover) & uncovered[None, :]) @ weights
        best = int(gain.argmax())
        if gain[best] == 0:
            far = points[uncovered][0]
            say(f"FAIL no site lies within {args.cover} um of the cells at ({far[0]:.1f}, {far[1]:.1f})")
            return 1
        chosen.append(best)
        uncovered &= distance[best] > args.cover
    say(f"{len(chosen)} islands cover every cell within {args.cover} um")

    # Add islands where they shorten the cells' distance most
    nearest = distance[chosen].min(axis=0)
    while len(chosen) < count:
        gain = (numpy.maximum(nearest[None, :] - distance, 0) * weights[None, :]).sum(axis=1)
        best = int(gain.argmax())
        chosen.append(best)
        nearest = numpy.minimum(nearest, distance[best])
    worst = nearest.max()
    mean = float((nearest * weights).sum() / weights.sum())
    say(f"{len(chosen)} islands, cells at most {worst:.1f} um and {mean:.1f} um on average from a site")

    # Name them west to east, south to north
    order = sorted(chosen, key=lambda index: (round(sites[index][0], 3), round(sites[index][1], 3)))
    with open(args.tcl, "w") as out:
        out.write(f"# Generated by eco/spares/islands.py from {args.def_path}; do not edit\n")
        out.write("set spare_islands {\n")
        for number, index in enumerate(order):
            out.write(f"  i{number:02d} {sites[index][0]:.3f} {sites[index][1]:.3f}\n")
        out.write("}\n")
    say(f"wrote {args.tcl}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
