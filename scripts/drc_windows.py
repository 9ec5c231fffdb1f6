# Windows drawn by sign-off DRC runs

import argparse
import glob
import os
import sys

import klayout.db as db

WINDOW_UM = 10.0
HALO_UM = 1.0
CELL_LAYERS = [(7, 0), (11, 0)]


def fail(message):
    print(f"drc_windows: FAIL {message}")
    sys.exit(1)


# Place a window by the cells that the clip kept: their poly and active reach about a micron past it
def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = db.DBox()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) in CELL_LAYERS:
            box += top.dbbox_per_layer(index)
    if box.empty():
        return None
    return (round((box.left + HALO_UM) / WINDOW_UM), round((box.bottom + HALO_UM) / WINDOW_UM))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--total", type=int, required=True, help="the die's windows, as the run reports them")
    parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs, as NAME=FOLDER")
    args = parser.parse_args()

    seen = set()
    for entry in args.runs:
        name, _, folder = entry.partition("=")
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not files:
            fail(f"no window*.gds in {folder}")
        places = set()
        unplaced = 0
        for path in files:
            place = window_of(path)
            if place is None:
                unplaced += 1
            else:
                places.add(place)
        markers = os.path.join(folder, "violations.txt")
        if not os.path.isfile(markers):
            fail(f"no violations.txt in {folder}")
        rules = {}
        for line in open(markers):
            fields = line.split()
            if fields:
                rules[fields[0]] = rules.get(fields[0], 0) + 1
        new = places - seen
        seen |= places
        print(f"drc_windows: {name}: {len(files)} windows, {len(places)} placed apart, {unplaced} without cells, "
              f"{len(new)} new; {sum(rules.values())} markers in {len(rules)} rules")
    print(f"drc_windows: {len(seen)} of {args.total} windows drawn at least once ({100.0 * len(seen) / args.total:.0f}%)")


if __name__ == "__main__":
    main()
