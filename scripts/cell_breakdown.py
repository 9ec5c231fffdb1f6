#!/usr/bin/env python3
# Top cell breakdown by origin

import argparse
import fnmatch
import os
import re
import sys

# Classes by instance name and master, in table order
# A cell must match exactly one. Synthesized logic goes by name alone, so it is checked apart.
CLASSES = [
    ("scan_lockup", "Scan lockup latch", "the top's stitch, between the ``ring_clk`` and ``clk`` flops of chain 0",
     r"scan_lockup_\d+", r"DLL.*"),
    ("scan_enable", "Scan enable tree", "the top's scan enable buffering (``scan_en_tree_*``)",
     r"scan_en_tree_\d+_\d+_buffer", r"BUF.*"),
    ("port_input", "Input port buffers", "port buffering at placement (``input*``)",
     r"input\d+", r"BUF.*"),
    ("port_output", "Output port buffers", "port buffering at placement (``output*``)",
     r"output\d+", r"BUF.*"),
    ("tie", "Tie cells split by load", "the repair of the placed top, one tie cell for each load (``<load>_N``)",
     r".+_\d+", r"TIE(HI|LO).*"),
    ("wire_repeater", "Long-wire repeaters", "the repair of slew and wire length at placement (``max_length*``)",
     r"max_length\d+", r"BUF.*"),
    ("load_repair", "Slew and load repair buffers", "the repair of slew and load at placement (``load_slew*``)",
     r"load_slew\d+", r"BUF.*"),
    ("setup_buffer", "Setup repair buffers", "setup repair at placement, clock tree and ECO (``rebuffer*``)",
     r"rebuffer\d+", r"BUF.*"),
    ("setup_remap", "Setup repair gates", "logic that setup repair rebuilt (``remap*``)",
     r"remap\d+", r".*"),
    ("clock_tree", "Clock tree buffers", "the tree builder, both clocks (``clkbuf_*``)",
     r"clkbuf_.+", r"BUF.*"),
    ("ring_delay", "Ring clock delay buffers", "the root of the ``ring_clk`` tree (``ring_clk_delay*``)",
     r"ring_clk_delay\d+", r"BUF.*"),
    ("hold", "Hold buffers", "hold repair at clock tree, global route and ECO (``hold*``)",
     r"hold\d+", r"BUF.*"),
    ("endcap", "End caps", "the row ends around the lanes and the core (``PHY_EDGE_ROW_*``)",
     r"PHY_EDGE_ROW_.+", r"TAPCELL.*"),
    ("tap", "Taps", "the tap rows, 25 um apart (``TAP_TAPCELL_ROW_*``)",
     r"TAP_TAPCELL_ROW_.+", r"TAPCELL.*"),
    ("fill", "Fill", "the row fill after routing and after the ECO (``FILLER_*``)",
     r"FILLER_.+", r"FILLER.*"),
    ("decap", "Decap", "decap cells of any name",
     r".+", r"DECAP.*"),
]
PHYSICAL = {"endcap", "tap", "fill", "decap"}

# Spare classes, by the leaf name pattern of --spares and the masters of the islands
# They come ahead of every other class, so the split ties' pattern cannot take a spare tie.
SPARE_MASTERS = r"(INVx1|INVx4|BUFx2|BUFx4|NAND2x1|NOR2x1|AND2x2|OR2x2|AOI21x1|OAI21x1|AO22x1|XOR2x2|SDFHx1)_ASAP7_75t_L"
SPARE_CLASSES = [
    ("spare", "Spare cells", "the spare islands (``{pattern}``)", SPARE_MASTERS),
    ("spare_tie", "Spare tie cells", "the ties of the spare islands (``{pattern}``)", r"TIELOx1_ASAP7_75t_L"),
]

# Spares that a change in metal wired into the logic, named in the list of --working
USED_SPARE_CLASS = ("spare_used", "Spares in use", "a change in metal that wired spares into the logic (``{path}``)")

# Classes of the later releases' changes, shown only where they hold cells
# They come ahead of the flow's classes, so that a tie or buffer of a change counts once.
CHANGE_CLASSES = [
    ("eco1_change", "QUERIES_DONE change", "release 1.1's functional ECO: its cones, split buffers and repair (``eco1_*``)",
     r"eco1_.+", r".*"),
    ("eco1_register", "QUERIES_DONE count registers", "release 1.1's new registers (``u_ring_regs.queries_done_q*``)",
     r"u_ring_regs\.queries_done_q.*", r"SDFH.*"),
    ("scan_en_port", "Scan enable port buffer", "release 1.2's buffer at the ``scan_en`` port",
     r"scan_en_port_buffer", r"BUF.*"),
    ("scan_en_repair", "Scan enable repair buffers", "release 1.2's repair of the ``scan_en`` tree (``scan_en_repair_*``)",
     r"scan_en_repair_\d+", r"BUF.*"),
]


class Fault(Exception):
    pass


def say(text):
    print(f"cell_breakdown: {text}", flush=True)


def need(path):
    if not os.path.isfile(path):
        raise Fault(f"missing file {path}")
    return path


def plain(name):
    return name.replace("\\", "")


# Instances of the synthesized netlist, by name
def read_synth(path):
    cells = {}
    module = None
    with open(need(path)) as handle:
        for line in handle:
            if re.match(r"\s*module\s", line):
                if module is not None:
                    raise Fault(f"{path} holds more than one module, not a flat netlist")
                module = line
                continue
            match = re.match(r"^\s+([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s+\($", line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                cells[plain(match.group(2)).lstrip("\\")] = match.group(1)
    if not cells:
        raise Fault(f"no instances in {path}")
    say(f"read {len(cells):,} instances from {path}")
    return cells


# Components of the final DEF
def read_def(path):
    components = []
    declared = None
    inside = False
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not inside:
                match = re.match(r"COMPONENTS\s+(\d+)\s*;", text)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if text.startswith("END COMPONENTS"):
                break
            if text.startswith("- "):
                fields = text.split()
                if len(fields) < 3:
                    raise Fault(f"unparsed component at {path}:{number}: {text}")
                components.append((plain(fields[1]), fields[2]))
            elif not text.startswith("+") and text != ";" and text:
                raise Fault(f"unparsed line in COMPONENTS at {path}:{number}: {text}")
    if declared is None:
        raise Fault(f"no COMPONENTS section in {path}")
    if len(components) != declared:
        raise Fault(f"{path} declares {declared} components and lists {len(components)}")
    say(f"read {len(components):,} components from {path}")
    return components


def leaf(name):
    return name.rsplit("/", 1)[-1]


def read_listed(path):
    """Cell names of a list of spares in use, one a line with the name first."""
    names = [line.split()[0] for line in open(need(path)).read().splitlines() if line.strip() and not line.startswith("#")]
    if len(set(names)) != len(names):
        raise Fault(f"{path} lists a cell twice")
    return set(names)


def classify(components, synth, lane_master, spares, in_use=None):
    patterns = [(key, re.compile(name + r"\Z"), re.compile(master + r"\Z")) for key, _, _, name, master in CLASSES]
    change_patterns = [(key, re.compile(name + r"\Z"), re.compile(master + r"\Z")) for key, _, _, name, master in CHANGE_CLASSES]
    spare_patterns = [(key, re.compile(master + r"\Z")) for key, _, _, master in SPARE_CLASSES]
    counts = {key: 0 for key, *_ in CLASSES + CHANGE_CLASSES + (SPARE_CLASSES if spares else [])}
    counts.update({"synth": 0, "lane": 0})
    if in_use is not None:
        counts[USED_SPARE_CLASS[0]] = 0
    swapped = 0
    unknown = []
    spare_kinds = {"flops": 0, "ties": 0, "logic": 0}
    for name, master in components:
        named_spare = spares and fnmatch.fnmatchcase(leaf(name), spares)
        if named_spare and in_use is not None and plain(name) in in_use:
            # a spare in use keeps its island's master, since the change is in metal alone
            hits = [USED_SPARE_CLASS[0]] if any(rule.match(master) for _, rule in spare_patterns) else []
        elif named_spare:
            hits = [key for key, master_rule in spare_patterns if master_rule.match(master)]
            if hits:
                spare_kinds["ties" if master.startswith("TIE") else "flops" if master.startswith("SDF") else "logic"] += 1
        else:
            hits = [key for key, name_rule, master_rule in change_patterns if name_rule.match(plain(name)) and master_rule.match(master)]
            if not hits:
                hits = [key for key, name_rule, master_rule in patterns if name_rule.match(name) and master_rule.match(master)]
        if master == lane_master:
            hits.append("lane")
        elif name in synth:
            hits.append("synth")
            if synth[name] != master and synth[name].startswith("DFF") and master.startswith("SDF"):
                swapped += 1
        if len(hits) == 1:
            counts[hits[0]] += 1
        elif not hits:
            unknown.append((name, master))
        else:
            raise Fault(f"cell {name} ({master}) falls into {len(hits)} classes: {', '.join(hits)}")
    if spares:
        say(f"spares: {sum(spare_kinds.values()):,} cells match {spares} and are classed as spares: "
            f"{spare_kinds['flops']:,} flops, {spare_kinds['ties']:,} ties, {spare_kinds['logic']:,} logic"
            + (f"; {counts[USED_SPARE_CLASS[0]]:,} more match and are in use" if in_use is not None else ""))
    else:
        say("spares: 0 cells classed as spares, as no spare pattern is given")
    if in_use is not None:
        found = {plain(name) for name, _ in components}
        missing = sorted(in_use - {plain(name) for name, _ in components if fnmatch.fnmatchcase(leaf(name), spares)})
        for name in missing:
            where = f"does not match {spares}" if name in found else "is not in the DEF"
            print(f"cell_breakdown: FAIL {name} is listed as in use, but it {where}", flush=True)
        if missing:
            raise Fault(f"{len(missing)} cells of the list of spares in use are no spares of the DEF")
    if unknown:
        for name, master in unknown[:20]:
            print(f"cell_breakdown: FAIL unclassified cell {name} ({master})", flush=True)
        raise Fault(f"{len(unknown)} cells fall into no class")
    return counts, swapped


def write(args, counts, swapped, synth, components):
    removed = sum(1 for name in synth if synth[name] != args.lane_master) - counts["synth"]
    logic = [("synth", "Synthesized logic", "synthesized cells still present by name, resized and scan-swapped ones included")]
    logic += [(key, label, origin) for key, label, origin, *_ in CLASSES if key not in PHYSICAL]
    logic += [(key, label, origin) for key, label, origin, *_ in CHANGE_CLASSES if counts[key]]
    if args.spares:
        logic += [(key, label, origin.format(pattern=args.spares)) for key, label, origin, _ in SPARE_CLASSES]
    if args.working:
        key, label, origin = USED_SPARE_CLASS
        logic.append((key, label, origin.format(path=args.working)))
    physical = [(key, label, origin) for key, label, origin, *_ in CLASSES if key in PHYSICAL]
    standard = sum(counts[key] for key, *_ in logic)
    every = standard + sum(counts[key] for key, *_ in physical) + counts["lane"]
    if every != len(components):
        raise Fault(f"the classes hold {every} cells of {len(components)}")

    lines = [
        f".. Generated by scripts/cell_breakdown.py (make cell-breakdown) from {args.def_file}"
        f"{', ' + args.synth + ' and ' + args.working if args.working else ' and ' + args.synth}. Do not edit by hand.",
        "",
        ".. list-table:: Cells of the final top by origin",
        "   :header-rows: 1",
        "",
        "   * - Class",
        "     - Added by",
        "     - Cells",
        "     - Share of the standard cells",
    ]
    for key, label, origin in logic:
        lines += [f"   * - {label}", f"     - {origin}", f"     - {counts[key]:,}", f"     - {100 * counts[key] / standard:.1f}%"]
    lines += ["   * - Standard cells", "     -", f"     - {standard:,}", "     - 100.0%"]
    for key, label, origin in physical:
        lines += [f"   * - {label}", f"     - {origin}", f"     - {counts[key]:,}", "     - not counted"]
    lines += [f"   * - Lanes (``{args.lane_master}``)", "     - the floorplan", f"     - {counts['lane']:,}", "     - not counted"]
    lines += ["   * - Every component", "     -", f"     - {every:,}", "     -"]
    lines += [
        "",
        f"The synthesized netlist holds {len(synth) - sum(1 for master in synth.values() if master == args.lane_master):,} "
        f"standard cells, of which {counts['synth']:,} are still present and {removed:,} were removed by the repairs. "
        f"{swapped:,} of those present are flops swapped for scan flops after the floorplan. The scan flops hold "
        "their own multiplexer, so the chains add no separate scan muxes. Synthesized cells are matched by instance name "
        "and the others by the name prefixes and masters that the top's flow gives them.",
        "",
    ]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    say(f"wrote {args.out}: {standard:,} standard cells, {every:,} components, every one in exactly one class")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/rila_pli/rila_pli.final.def")
    parser.add_argument("--synth", default="build/rila_pli/rila_pli.synth.v")
    parser.add_argument("--lane-master", default="pli_lane")
    parser.add_argument("--out", default="doc/cells_table.rst")
    parser.add_argument("--spares", metavar="GLOB", help="leaf instance names of spare cells, which get classes of their own")
    parser.add_argument("--working", metavar="FILE", help="list of spares in use, which get a class of their own")
    args = parser.parse_args()
    try:
        if args.working and not args.spares:
            raise Fault("--working needs --spares")
        in_use = read_listed(args.working) if args.working else None
        synth = read_synth(args.synth)
        components = read_def(args.def_file)
        counts, swapped = classify(components, synth, args.lane_master, args.spares, in_use)
        for key, count in counts.items():
            say(f"class {key}: {count:,} cells")
        write(args, counts, swapped, synth, components)
    except (Fault, OSError) as error:
        print(f"cell_breakdown: FAIL {error}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
