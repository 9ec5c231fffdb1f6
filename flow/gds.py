# GDS stream of a routed level

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the platform's .lyt, read in place")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="cell and macro layouts")
    parser.add_argument("--block", nargs="*", default=[], help="NAME=GDS of a hardened block placed in this level")
    parser.add_argument("--allow-empty", default="", help="pattern of macros that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Load the platform's layer map, with the LEFs by absolute path
    # The .lyt names its LEF relative to the DEF's folder, and a DEF read from elsewhere then loses
    # its signal vias with only a warning, so every LEF is given here in full.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
    config.read_lef_with_def = False
    print(f"gds: layer map of {args.tech}, {len(config.lef_files)} LEF files")

    # Read the routed DEF
    layout = db.Layout()
    layout.read(args.def_file, options)
    if not layout.has_cell(args.top):
        sys.exit(f"gds: {args.def_file} has no cell {args.top}")
    top_index = layout.cell(args.top).cell_index()
    vias = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA"))
    print(f"gds: read {args.def_file}, {layout.cells()} cells, {vias} via cells")
    if vias == 0:
        sys.exit("gds: the DEF brought no via cells; the LEFs were not found")

    # Empty the LEF views of the masters, keeping the vias
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
            cell.clear()

    # Merge the cell and macro layouts into the masters
    for path in args.gds:
        layout.read(path)
        print(f"gds: merged {path}")

    # Merge each hardened block's own stream into its master
    # The block's via cells can share the top's names with other shapes, so they are renamed with
    # the block's name. Its standard cells and macros keep their names and lose their shapes, so
    # that they merge into the masters above without doubled shapes.
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    library_cells = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        library_cells.update(cell.name for cell in library.each_cell())
    for entry in args.block:
        name, path = entry.split("=", 1)
        if not layout.has_cell(name):
            sys.exit(f"gds: the DEF places no block {name}")
        block = db.Layout()
        block.read(path)
        if not block.has_cell(name):
            sys.exit(f"gds: {path} has no cell {name}")
        renamed = 0
        for cell in block.each_cell():
            if cell.name == name:
                continue
            if cell.name in library_cells or (allowed and allowed.fullmatch(cell.name)):
                cell.clear_shapes()
            else:
                cell.name = f"{name}_{cell.name}"
                renamed += 1
        layout.cell(name).clear()
        scratch = Path(args.out).with_suffix(f".{name}.gds")
        scratch.parent.mkdir(parents=True, exist_ok=True)
        block.write(str(scratch))
        layout.read(str(scratch))
        scratch.unlink()
        print(f"gds: merged block {name} from {path}, {block.cells()} cells, {renamed} renamed")

    # Copy the level's own tree into a clean layout
    stream = db.Layout()
    stream.dbu = layout.dbu
    top = stream.create_cell(args.top)
    top.copy_tree(layout.cell(args.top))

    # Check every master for a layout
    errors = 0
    for cell in stream.each_cell():
        if cell.cell_index() == top.cell_index() or not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout and stays an empty black box")
        else:
            print(f"gds: error: {cell.name} has no layout in any GDS given")
            errors += 1
    for cell in stream.each_cell():
        if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
            print(f"gds: error: orphan cell {cell.name}")
            errors += 1
    if errors:
        sys.exit(f"gds: {errors} errors, {args.out} not written")

    # Write the stream
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    stream.write(args.out)
    instances = top.child_instances()
    print(f"gds: wrote {args.out}, {stream.cells()} cells, {instances} instances in {args.top}")


if __name__ == "__main__":
    main()
