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
    parser.add_argument("--marks", help="boxes to find in the drawn windows, one 'KIND x0 y0 x1 y1' (um) a line")
    parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs, as NAME=FOLDER")
    args = parser.parse_args()

    # Windows that hold a marked box, by kind
    marked = {}
    if args.marks:
        if not os.path.isfile(args.marks):
            fail(f"no marks file {args.marks}")
        for number, line in enumerate(open(args.marks), 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 5:
                fail(f"{args.marks} line {number} is not 'KIND x0 y0 x1 y1'")
            kind = fields[0]
            x0, y0, x1, y1 = (float(value) for value in fields[1:])
            for column in range(int(x0 // WINDOW_UM), int(x1 // WINDOW_UM) + 1):
                for row in range(int(y0 // WINDOW_UM), int(y1 // WINDOW_UM) + 1):
                    marked.setdefault((column, row), set()).add(kind)
        if not marked:
            fail(f"{args.marks} holds no box")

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
        if marked:
            hits = sorted(place for place in places if place in marked)
            kinds = sorted({kind for place in hits for kind in marked[place]})
            print(f"drc_windows: {name}: {len(hits)} drawn windows hold marks ({', '.join(kinds) or 'none'}): "
                  + " ".join(f"{column},{row}" for column, row in hits))
    print(f"drc_windows: {len(seen)} of {args.total} windows drawn at least once ({100.0 * len(seen) / args.total:.0f}%)")
    if marked:
        print(f"drc_windows: any mark: {len(set(marked) & seen)} of the {len(marked)} windows that hold a mark drawn")
        for kind in sorted({kind for kinds in marked.values() for kind in kinds}):
            places = {place for place, kinds in marked.items() if kind in kinds}
            print(f"drc_windows: {kind}: {len(places & seen)} of the {len(places)} windows that hold it drawn")


if __name__ == "__main__":
    main()
