#!/usr/bin/env python3
"""Spare island spread"""

import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import netlist as gates  # noqa: E402

# Mix of one island, by the function in the name: master and count
MIX = {
    "inv_x1": ("INVx1_ASAP7_75t_L", 3),
    "inv_x4": ("INVx4_ASAP7_75t_L", 1),
    "buf_x2": ("BUFx2_ASAP7_75t_L", 1),
    "buf_x4": ("BUFx4_ASAP7_75t_L", 1),
    "nand2": ("NAND2x1_ASAP7_75t_L", 2),
    "nor2": ("NOR2x1_ASAP7_75t_L", 2),
    "and2": ("AND2x2_ASAP7_75t_L", 1),
    "or2": ("OR2x2_ASAP7_75t_L", 1),
    "aoi21": ("AOI21x1_ASAP7_75t_L", 1),
    "oai21": ("OAI21x1_ASAP7_75t_L", 1),
    "ao22": ("AO22x1_ASAP7_75t_L", 1),
    "xor2": ("XOR2x2_ASAP7_75t_L", 1),
    "sdfh": ("SDFHx1_ASAP7_75t_L", 2),
    "tie": ("TIELOx1_ASAP7_75t_L", 2),
}
SPARE_NAME = re.compile(r"spare_(i\d+)_(.+)_(\d+)")
HISTOGRAM_STEP = 5.0


def say(message):
    print(f"spread: {message}", flush=True)


def leaf(name):
    return name.rsplit("/", 1)[-1]


def read_level(def_path, lef_paths):
    """Placed components with master, LEF class, box and centre in um."""
    masters = gates.read_lefs(gates.kit_lefs() + list(lef_paths))
    components = gates.read_def_components(def_path)
    cells = []
    for name, component in components.items():
        master = masters.get(component["master"])
        if master is None:
            raise gates.CannotRun(f"no LEF view of {component['master']} ({name})")
        width, height = master["size"]
        if component["orientation"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        box = None
        if component["at"] is not None:
            x, y = component["at"]
            box = (x, y, x + width, y + height)
        cells.append({"name": name, "master": component["master"], "class": master["class"], "box": box,
                      "orientation": component["orientation"],
                      "centre": ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) if box else None})
    return cells


def physical_kind(cell):
    """Fill, decap, tap or end cap by LEF class, else None."""
    if "SPACER" in cell["class"]:
        return "decap" if cell["master"].startswith("DECAP") else "fill"
    if "WELLTAP" in cell["class"] or cell["class"].startswith("ENDCAP"):
        return "end cap" if leaf(cell["name"]).startswith("PHY_EDGE") else "tap"
    return None


def read_listed(path):
    """Spares in use from a list of one a line, by name, each with the rest of its line."""
    if not Path(path).is_file():
        raise gates.CannotRun(f"no list of spares in use {path}")
    listed = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        name, _, rest = line.strip().partition(" ")
        if name in listed:
            raise gates.CannotRun(f"{path} lists {name} twice")
        listed[name] = rest.strip()
    return listed


def sort_cells(cells, pattern, in_use=frozenset()):
    """Spares, logic cells and the counts of the rest.

    Spares in use count as logic cells, and they are also returned on their own.
    """
    spares = []
    logic = []
    used = []
    counts = {"fill": 0, "decap": 0, "tap": 0, "end cap": 0, "macro": 0, "unplaced": 0}
    for cell in cells:
        if cell["name"] in in_use and fnmatch.fnmatchcase(leaf(cell["name"]), pattern):
            used.append(cell)
            if cell["box"] is None:
                counts["unplaced"] += 1
            else:
                logic.append(cell)
        elif fnmatch.fnmatchcase(leaf(cell["name"]), pattern):
            spares.append(cell)
        elif not cell["class"].startswith("CORE") and not cell["class"].startswith("ENDCAP"):
            counts["macro"] += 1
        elif physical_kind(cell):
            counts[physical_kind(cell)] += 1
        elif cell["box"] is None:
            counts["unplaced"] += 1
        else:
            logic.append(cell)
    return spares, logic, counts, used


def build_islands(spares, used=()):
    """Islands by their iNN field, each held to the mix, and the faults of single spares.

    A spare in use stays a member of its island and fills its place in the mix, but the island is
    not whole.
    """
    islands = {}
    faults = []
    in_use = {cell["name"] for cell in used}
    for cell in list(spares) + list(used):
        match = SPARE_NAME.fullmatch(leaf(cell["name"]))
        if not match or match.group(2) not in MIX:
            faults.append(f"{cell['name']} ({cell['master']}): its name is not spare_iNN_<function>_<k> of a known function")
            continue
        island, function, _ = match.groups()
        entry = islands.setdefault(island, {"name": island, "members": [], "functions": {}, "faults": [], "used": []})
        entry["members"].append(cell)
        wanted = MIX[function][0]
        if cell["master"] != wanted:
            entry["faults"].append(f"{leaf(cell['name'])} is {cell['master']}, but {function} is {wanted}")
        elif cell["box"] is None:
            entry["faults"].append(f"{leaf(cell['name'])} is not placed")
        elif cell["name"] in in_use:
            entry["used"].append(cell)
        else:
            entry["functions"][function] = entry["functions"].get(function, 0) + 1

    # Hold each island to the mix, the spares in use counted in it
    for entry in islands.values():
        held = dict(entry["functions"])
        for cell in entry["used"]:
            function = SPARE_NAME.fullmatch(leaf(cell["name"])).group(2)
            held[function] = held.get(function, 0) + 1
        lacks = [f"{master} x{count - held.get(function, 0)}"
                 for function, (master, count) in MIX.items() if held.get(function, 0) < count]
        extras = [f"{master} x{held[function] - count}"
                  for function, (master, count) in MIX.items() if held.get(function, 0) > count]
        if lacks:
            entry["faults"].append(f"lacks {', '.join(lacks)}")
        if extras:
            entry["faults"].append(f"holds more than the mix: {', '.join(extras)}")
        entry["whole"] = not entry["faults"] and not entry["used"]
        placed = [cell for cell in entry["members"] if cell["box"]]
        if placed:
            entry["box"] = (min(cell["box"][0] for cell in placed), min(cell["box"][1] for cell in placed),
                            max(cell["box"][2] for cell in placed), max(cell["box"][3] for cell in placed))
            entry["centre"] = ((entry["box"][0] + entry["box"][2]) / 2, (entry["box"][1] + entry["box"][3]) / 2)
            # extremes of x + y and x - y, from which the farthest member of any point follows
            sums = [cell["centre"][0] + cell["centre"][1] for cell in placed]
            differences = [cell["centre"][0] - cell["centre"][1] for cell in placed]
            entry["extremes"] = (min(sums), max(sums), min(differences), max(differences))
        else:
            entry["box"] = entry["centre"] = entry["extremes"] = None
    return dict(sorted(islands.items(), key=lambda item: int(item[0][1:]))), faults


def in_use_note(entry):
    names = sorted(leaf(cell["name"]) for cell in entry["used"])
    return [f"{len(names)} in use ({', '.join(names)})"] if names else []


def stale_names(cells, listed, used, options):
    """Listed cells that are no spares of this DEF."""
    found = {cell["name"] for cell in used}
    present = {cell["name"] for cell in cells}
    return [f"{name} is listed in {options.working} as in use, but it "
            f"{'does not match ' + options.spares if name in present else 'is not in the DEF'}"
            for name in sorted(set(listed) - found)]


def reach(point, extremes):
    """Manhattan distance from a point to the farthest member of an island."""
    low_sum, high_sum, low_difference, high_difference = extremes
    total, difference = point[0] + point[1], point[0] - point[1]
    return max(total - low_sum, high_sum - total, difference - low_difference, high_difference - difference)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the level's placed or routed DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a block that the level places")
    parser.add_argument("--spares", default="spare_*", metavar="GLOB", help="leaf instance names of spare cells")
    parser.add_argument("--radius", type=float, default=40.0, help="um from every logic cell to a whole island")
    parser.add_argument("--share", type=float, nargs=2, default=(1.5, 2.0), metavar=("LOW", "HIGH"),
                        help="percent of spare logic cells over logic cells")
    parser.add_argument("--working", metavar="FILE", help="list of spares in use, which count as logic cells")
    parser.add_argument("--figures", action="store_true",
                        help="give the share and the distances as figures against the bounds, and fail only where "
                             "they cannot be measured")
    options = parser.parse_args()
    try:
        say(f"reading {options.def_file}")
        cells = read_level(options.def_file, options.lef)
        listed = read_listed(options.working) if options.working else set()
    except (gates.CannotRun, OSError) as error:
        say(f"cannot run: {error}")
        return 2

    fails = []
    spares, logic, counts, used = sort_cells(cells, options.spares, listed)
    say(f"{len(cells):,} components: {len(logic):,} logic cells, {len(spares):,} spares ({options.spares}), "
        f"{counts['fill']:,} fill, {counts['decap']:,} decap, {counts['tap']:,} taps, {counts['end cap']:,} end caps, "
        f"{counts['macro']:,} blocks and macros")
    if options.working:
        say(f"{len(used)} spares are in use as listed in {options.working}, and count as logic cells")
        fails += stale_names(cells, listed, used, options)
    if counts["unplaced"]:
        fails.append(f"{counts['unplaced']:,} standard cells are not placed, so their distance is unknown")

    # Islands against the mix
    islands, faults = build_islands(spares, used)
    fails += faults
    for entry in islands.values():
        if entry["box"]:
            x0, y0, x1, y1 = entry["box"]
            place = f"box ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}) um"
        else:
            place = "not placed"
        state = "whole" if entry["whole"] else "not whole: " + "; ".join(entry["faults"] + in_use_note(entry))
        say(f"island {entry['name']}: {len(entry['members'])} cells, {place}, {state}")
        if entry["faults"]:
            fails.append(f"island {entry['name']} is not whole: {'; '.join(entry['faults'])}")
    whole = [entry for entry in islands.values() if entry["whole"]]
    touched = [entry for entry in islands.values() if entry["used"]]
    say(f"{len(whole)} of {len(islands)} islands are whole"
        + (f", and {len(touched)} hold{'s' if len(touched) == 1 else ''} spares in use" if options.working else ""))
    if not islands:
        fails.append(f"no islands: no cell matches {options.spares}")

    # Share of spares
    spare_ties = sum(1 for cell in spares if cell["master"].startswith("TIE"))
    spare_logic = len(spares) - spare_ties
    low, high = options.share
    share = 100.0 * spare_logic / len(logic) if logic else 0.0
    share_ties = 100.0 * len(spares) / len(logic) if logic else 0.0
    say(f"share: {spare_logic:,} spare logic cells over {len(logic):,} logic cells is {share:.2f}% "
        f"({len(spares):,} with the {spare_ties:,} spare ties, {share_ties:.2f}%); logic cells are the placed "
        f"standard cells that are not spares, fill, taps, end caps or decap")
    misses = []
    if not low <= share <= high:
        misses.append(f"share {share:.2f}% of spare logic cells is outside {low:g} to {high:g}%")

    # Distance of every logic cell to its nearest whole island
    if whole and logic:
        worst = None
        distances = []
        for cell in logic:
            distance, island = min((reach(cell["centre"], entry["extremes"]), entry["name"]) for entry in whole)
            distances.append(distance)
            if worst is None or distance > worst[0]:
                worst = (distance, cell, island)
        distance, cell, island = worst
        say(f"worst: {cell['name']} ({cell['master']}) at ({cell['centre'][0]:.2f}, {cell['centre'][1]:.2f}) um "
            f"is {distance:.2f} um from the farthest member of island {island}")
        # bins hold their upper bound, so that a cell at the radius counts as within it
        bins = max(math.ceil(max(options.radius, distance) / HISTOGRAM_STEP), 1) + 1
        histogram = [0] * bins
        for value in distances:
            histogram[max(math.ceil(value / HISTOGRAM_STEP) - 1, 0)] += 1
        for index, count in enumerate(histogram):
            start = index * HISTOGRAM_STEP
            mark = "  over the radius" if start >= options.radius else ""
            say(f"  {start:5.0f} to {start + HISTOGRAM_STEP:5.0f} um: {count:7,} logic cells{mark}")
        beyond = sum(1 for value in distances if value > options.radius)
        if beyond:
            misses.append(f"{beyond:,} logic cells lie beyond {options.radius:g} um of every whole island; "
                          f"worst {cell['name']} at {distance:.2f} um from {island}")
        else:
            say(f"every logic cell lies within {options.radius:g} um of a whole island")
    elif logic:
        fails.append(f"no whole island, so {len(logic):,} logic cells have none within {options.radius:g} um")
    else:
        fails.append("the level has no logic cells")

    if options.figures:
        for miss in misses:
            say(f"figure: {miss}, which misses the bound")
    else:
        fails += misses
    for fail in fails:
        say(f"FAIL {fail}")
    if fails:
        say(f"FAIL: {len(fails)} finding{'s' if len(fails) != 1 else ''}")
        return 1
    if options.figures:
        say(f"FIGURES: {len(whole)} whole islands{f' of {len(islands)}' if options.working else ''}, share {share:.2f}%, "
            f"worst distance to a whole island {distance:.2f} um, {len(misses)} bound{'s' if len(misses) != 1 else ''} missed")
        return 0
    say(f"PASS: {len(whole)} whole islands{f' of {len(islands)}' if options.working else ''}, share {share:.2f}%, "
        f"every logic cell within {options.radius:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
