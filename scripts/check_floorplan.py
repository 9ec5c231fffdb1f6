#!/usr/bin/env python3
"""Floorplan and scan targets of a placed lane."""

import argparse
import fnmatch
import re
import subprocess
import sys
from pathlib import Path

# Utilization of cells and macros over the core, in percentage points either side of the target
UTILIZATION_TOLERANCE = 2.5
TOP_METAL = 5


def fail_to_run(message):
    print(f"check_floorplan: cannot run: {message}")
    sys.exit(2)


def read_settings(path):
    """Plain 'set name value' lines and the pin groups of a block's setup file."""
    text = Path(path).read_text()
    settings = {}
    for name, value in re.findall(r"^set (\w+) (\S+)\s*$", text, re.M):
        settings[name] = value
    column = re.search(r"^set macro_column \{(.*?)^\}", text, re.M | re.S)
    groups = re.search(r"^set pin_groups \{(.*?)^\}", text, re.M | re.S)
    if not column or not groups:
        fail_to_run(f"{path} lacks macro_column or pin_groups")
    settings["macro_column"] = re.findall(r"^\s*(\w+)\s+(\w+)\s+\{([^}]*)\}", column.group(1), re.M)
    settings["pin_groups"] = [
        (edge, name, patterns.split())
        for edge, name, patterns in re.findall(r"^\s*(\w+)\s+(\w+)\s+\{([^}]*)\}", groups.group(1), re.M)
    ]
    for name in ("utilization_target", "macro_orientation", "macro_halo", "signal_layers",
                 "clock_layers", "pin_layer_vertical", "pin_layer_horizontal", "scan_chains", "scan_longest"):
        if name not in settings:
            fail_to_run(f"{path} does not set {name}")
    return settings


def kit_lefs(root):
    script = f"source {root}/flow/platform.tcl; puts [concat $tech_lef $cell_lefs $macro_lefs]"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        fail_to_run(f"flow/platform.tcl: {result.stderr.strip()}")
    return result.stdout.split()


def read_lefs(paths):
    """Size, class and signal inputs of every cell."""
    cells = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                cells[name] = {"class": "", "width": 0.0, "height": 0.0, "inputs": [], "outputs": []}
                pin = None
            elif name and words[:1] == ["PIN"] and len(words) >= 2:
                pin = words[1]
            elif name and pin and words[:2] == ["END", pin]:
                pin = None
            elif name and pin and words[:2] == ["DIRECTION", "INPUT"]:
                cells[name]["inputs"].append(pin)
            elif name and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                cells[name]["outputs"].append(pin)
            elif name and not pin and words[:1] == ["CLASS"]:
                cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                cells[name]["width"] = float(words[1])
                cells[name]["height"] = float(words[3])
    return cells


def sections(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        fail_to_run(f"the DEF has no {name} section")
    return [entry.strip() for entry in match.group(1).split(";") if entry.strip()]


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        fail_to_run("the DEF has no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"scale": scale, "die": [int(value) / scale for value in die.groups()]}

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((int(x) / scale, int(y) / scale, int(count_x) * int(step_x) / scale))
    if not rows:
        fail_to_run("the DEF has no rows")
    design["rows"] = rows

    components = {}
    for entry in sections(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(.*)", entry, re.S)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not match:
            fail_to_run(f"unparsed component: {entry[:80]}")
        name, master, rest = match.groups()
        if place:
            status, x, y, orientation = place.groups()
            components[name] = (master, int(x) / scale, int(y) / scale, orientation, status)
        else:
            components[name] = (master, None, None, None, "UNPLACED")
    design["components"] = components

    pins = {}
    for entry in sections(text, "PINS"):
        name = re.match(r"- (\S+)", entry).group(1)
        use = re.search(r"\+ USE (\w+)", entry)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layers": [layer[0] for layer in layers],
            "at": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
        }
    design["pins"] = pins

    nets = {}
    for entry in sections(text, "NETS"):
        match = re.match(r"- (\S+)(.*)", entry, re.S)
        if not match:
            fail_to_run(f"unparsed net: {entry[:80]}")
        # read the connections alone, ahead of any routing points
        connections = re.split(r"\s\+\s", match.group(2), maxsplit=1)[0]
        nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", connections)
    design["nets"] = nets

    special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+) ", "\n".join(sections(text, "SPECIALNETS"))))
    design["special_layers"] = special_layers
    return design


def metal(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


class Report:
    def __init__(self):
        self.failed = []

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed.append(name)


def check_utilization(report, design, cells, target):
    core_x0 = min(row[0] for row in design["rows"])
    core_y0 = min(row[1] for row in design["rows"])
    core_x1 = max(row[0] + row[2] for row in design["rows"])
    core_y1 = max(row[1] for row in design["rows"]) + max(cell["height"] for cell in cells.values() if cell["class"] == "CORE")
    core = (core_x1 - core_x0) * (core_y1 - core_y0)
    logic = macros = taps = 0.0
    for master, *_ in design["components"].values():
        if master not in cells:
            fail_to_run(f"no LEF for {master}")
        area = cells[master]["width"] * cells[master]["height"]
        kind = cells[master]["class"]
        if kind.startswith("BLOCK"):
            macros += area
        elif "WELLTAP" in kind or "SPACER" in kind or "ENDCAP" in kind:
            taps += area
        else:
            logic += area
    share = 100.0 * (logic + macros) / core
    goal = 100.0 * target
    report.item("utilization", abs(share - goal) <= UTILIZATION_TOLERANCE,
                f"{share:.1f}% of cells and macros over the core ({logic:.0f} + {macros:.0f} of {core:.0f} um2; "
                f"taps {taps:.0f} um2), target {goal:.0f} +- {UTILIZATION_TOLERANCE}")
    return (core_x0, core_y0, core_x1, core_y1)


def check_macros(report, design, cells, settings, core):
    halo = float(settings["macro_halo"])
    orientation = {"MY": "FN", "MX": "FS", "R0": "N", "R180": "S"}.get(settings["macro_orientation"], settings["macro_orientation"])
    boxes = []
    placed = []
    for name, (master, x, y, turned, status) in design["components"].items():
        if not cells[master]["class"].startswith("BLOCK"):
            continue
        if x is None:
            report.item(f"macro {name}", False, "not placed")
            continue
        box = (x, y, x + cells[master]["width"], y + cells[master]["height"])
        boxes.append(box)
        placed.append((y, master, name))
        good = turned == orientation and status in ("FIXED", "COVER") and abs(x - core[0]) < 1e-3
        report.item(f"macro {name}", good,
                    f"{master} {turned} {status} at ({x:.3f}, {y:.3f}); wanted {orientation}, fixed, on the west core edge")

    # Column order, south to north
    ordered = sorted(placed)
    wanted = settings["macro_column"]
    report.item("macro count", len(ordered) == len(wanted), f"{len(ordered)} macros, wanted {len(wanted)}")
    for (role, master, pattern), (_, found, name) in zip(wanted, ordered):
        plain = name.replace("\\", "")
        good = found == master and (not pattern or fnmatch.fnmatchcase(plain, pattern))
        report.item(f"column {role}", good, f"{plain} ({found}); wanted {master} named {pattern or 'anything'}")

    # Keep-outs
    intruders = []
    for name, (master, x, y, _, _) in design["components"].items():
        if x is None or cells[master]["class"].startswith("BLOCK"):
            continue
        x1 = x + cells[master]["width"]
        y1 = y + cells[master]["height"]
        for bx0, by0, bx1, by1 in boxes:
            if x < bx1 + halo - 1e-6 and x1 > bx0 - halo + 1e-6 and y < by1 + halo - 1e-6 and y1 > by0 - halo + 1e-6:
                intruders.append(name)
    report.item("keep-outs", halo > 0 and not intruders,
                f"{len(intruders)} cells within {halo} um of a macro{': ' + ', '.join(intruders[:5]) if intruders else ''}")


def check_pins(report, design, settings):
    x0, y0, x1, y1 = design["die"]
    edges = {}
    wrong_layer = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            edges[name] = "unplaced"
            continue
        x, y = pin["at"]
        edge = "bottom" if abs(y - y0) < 0.5 else "top" if abs(y - y1) < 0.5 else \
               "left" if abs(x - x0) < 0.5 else "right" if abs(x - x1) < 0.5 else "inside"
        edges[name] = edge
        if any(metal(layer) is None or metal(layer) > TOP_METAL for layer in pin["layers"]):
            wrong_layer.append(name)
    off_sides = [name for name, edge in edges.items() if edge not in ("top", "bottom")]
    report.item("pin sides", not off_sides and edges,
                f"{len(edges)} signal pins, {len(off_sides)} off the north and south edges"
                f"{': ' + ', '.join(off_sides[:5]) if off_sides else ''}")
    misplaced = []
    grouped = set()
    for edge, group, patterns in settings["pin_groups"]:
        for name, found in edges.items():
            plain = name.replace("\\", "")
            if any(fnmatch.fnmatchcase(plain, pattern) for pattern in patterns):
                grouped.add(name)
                if found != edge:
                    misplaced.append(f"{plain} ({group}) on {found}")
    loose = [name for name in edges if name not in grouped]
    report.item("pin groups", not misplaced and not loose,
                f"{len(misplaced)} pins off their group's edge, {len(loose)} in no group"
                f"{': ' + ', '.join((misplaced + loose)[:5]) if misplaced or loose else ''}")
    report.item("pin layers", not wrong_layer, f"{len(wrong_layer)} signal pins above M{TOP_METAL}")


def check_layers(report, design, settings):
    ranges = []
    for name in ("signal_layers", "clock_layers"):
        low, high = settings[name].split("-")
        ranges.append((name, metal(low), metal(high)))
    bad = [name for name, low, high in ranges if low is None or high is None or low < 1 or high > TOP_METAL]
    supply = sorted(design["special_layers"], key=lambda layer: metal(layer) or 99)
    above = [layer for layer in supply if metal(layer) is None or metal(layer) > TOP_METAL]
    report.item("routing layers", not bad and not above and supply,
                f"signal {settings['signal_layers']}, clock {settings['clock_layers']}, supplies on {', '.join(supply)}; "
                f"allowed M1 to M{TOP_METAL}")


def leaf(name):
    return name.replace("\\", "").rsplit("/", 1)[-1]


def sort_spares(design, cells, pattern):
    """Components named as spares, split into those wired as spares (exempt, by kind) and those that are not.

    A component is exempt only when its name matches, every signal input is connected, and each of
    its nets joins spares alone with a spare tie cell among them. A pattern that also matches a
    working flop therefore cannot hide it.
    """
    if not pattern:
        return {}, []
    components = design["components"]
    named = {name for name in components if fnmatch.fnmatchcase(leaf(name), pattern)}
    nets_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst in named:
                nets_of.setdefault(inst, []).append((pin, net))
    exempt = {}
    wired = []
    for name in sorted(named):
        master = components[name][0]
        if master not in cells:
            fail_to_run(f"no LEF for {master}")
        reason = None
        pins = {pin for pin, _ in nets_of.get(name, [])}
        open_inputs = [pin for pin in cells[master]["inputs"] if pin not in pins]
        if open_inputs:
            reason = f"input {open_inputs[0]} is open"
        for pin, net in nets_of.get(name, []):
            if reason:
                break
            others = [(inst, other) for inst, other in design["nets"][net] if inst != "*"]
            strangers = [f"{inst} {other}" for inst, other in others if inst not in named]
            if strangers:
                reason = f"pin {pin} is on net {net} with {', '.join(strangers[:3])}"
            elif len(others) > 1 and not any(components[inst][0].startswith("TIE") for inst, _ in others):
                reason = f"pin {pin} is on net {net}, which no spare tie cell drives"
        if reason:
            wired.append((name, reason))
        elif master.startswith("TIE"):
            exempt[name] = "ties"
        elif master.startswith(("SDF", "DFF")):
            exempt[name] = "flops"
        else:
            exempt[name] = "logic"
    return exempt, wired


def read_listed(path):
    """Cell names of a list of spares in use, one a line with the name first."""
    if not Path(path).is_file():
        fail_to_run(f"no list of spares in use {path}")
    names = [line.split()[0] for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]
    if len(set(names)) != len(names):
        fail_to_run(f"{path} lists a cell twice")
    return set(names)


def sort_listed_spares(design, cells, pattern, listed, path):
    """Components named as spares against a list of those in use: exempt spares, unlisted wired ones,
    working ones and the list's faults.

    A gate or flop is wired as a spare while every input is on a net that a tie of its own island
    drives and no output net joins anything else. A tie is wired as a spare while its net joins only
    such cells of its island.
    """
    components = design["components"]
    named = {name for name in components if fnmatch.fnmatchcase(leaf(name), pattern)}
    island = {}
    for name in named:
        match = re.fullmatch(r"spare_(i\d+)_.+_\d+", leaf(name))
        if match:
            island[name] = match.group(1)
        if components[name][0] not in cells:
            fail_to_run(f"no LEF for {components[name][0]}")
    nets_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst in named:
                nets_of.setdefault(inst, {})[pin] = net

    def is_tie(name):
        return components[name][0].startswith("TIE")

    # Find the nets of each island's ties
    tie_nets = {}
    for name in named:
        if is_tie(name) and name in island:
            for pin in cells[components[name][0]]["outputs"]:
                if pin in nets_of.get(name, {}):
                    tie_nets[nets_of[name][pin]] = island[name]

    # Judge gates and flops, then ties
    reasons = {}
    for name in sorted(named, key=is_tie):
        master = components[name][0]
        pins = nets_of.get(name, {})
        reason = None if name in island else "its name gives no island"
        for pin in cells[master]["inputs"]:
            if reason or is_tie(name):
                break
            if pin not in pins:
                reason = f"input {pin} is open"
            elif tie_nets.get(pins[pin]) != island[name]:
                others = [f"{inst} {other}" for inst, other in design["nets"][pins[pin]] if (inst, other) != (name, pin)]
                reason = f"input {pin} is on net {pins[pin]} with {', '.join(others[:3]) or 'nothing'}"
        for pin in cells[master]["outputs"]:
            if reason or pin not in pins:
                continue
            others = [(inst, other) for inst, other in design["nets"][pins[pin]] if (inst, other) != (name, pin)]
            if is_tie(name):
                others = [(inst, other) for inst, other in others if inst not in named or is_tie(inst)
                          or island.get(inst) != island[name] or reasons.get(inst)]
            if others:
                reason = f"output {pin} is on net {pins[pin]} with {', '.join(f'{inst} {other}' for inst, other in others[:3])}"
        reasons[name] = reason

    exempt = {}
    wired = []
    working = []
    faults = []
    for name in sorted(named):
        master = components[name][0]
        if name.replace("\\", "") in listed:
            if reasons[name]:
                working.append(name)
            else:
                faults.append(f"{leaf(name)} is listed in {path} as in use, but it is wired as a spare")
        elif reasons[name]:
            wired.append((name, reasons[name]))
        elif master.startswith("TIE"):
            exempt[name] = "ties"
        elif master.startswith(("SDF", "DFF")):
            exempt[name] = "flops"
        else:
            exempt[name] = "logic"
    plain = {name.replace("\\", ""): name for name in components}
    for name in sorted(listed - {name.replace("\\", "") for name in named}):
        where = f"does not match {pattern}" if name in plain else "is not in the DEF"
        faults.append(f"{name} is listed in {path} as in use, but it {where}")
    return exempt, wired, working, faults


def check_chains(report, design, settings, cells, pattern, working_list=None):
    components = design["components"]

    # Set the spares apart, and those in use among them
    faults = []
    if working_list:
        if not pattern:
            fail_to_run("--working needs --spares")
        exempt, wired, working, faults = sort_listed_spares(design, cells, pattern, read_listed(working_list),
                                                            working_list)
    else:
        exempt, wired = sort_spares(design, cells, pattern)
    kinds = {kind: sum(1 for found in exempt.values() if found == kind) for kind in ("flops", "ties", "logic")}
    if pattern:
        print(f"check_floorplan: spares: {len(exempt)} cells match {pattern} and are exempt: "
              f"{kinds['flops']} flops, {kinds['ties']} ties, {kinds['logic']} logic"
              f"{f'; {len(wired)} more match but are not wired as spares' if wired else ''}"
              f"{f'; {len(working)} are in use as listed in {working_list}, and are checked as logic' if working_list else ''}")
    else:
        print("check_floorplan: spares: 0 cells exempt, as no spare pattern is given")

    flops = {name for name, (master, *_rest) in components.items() if master.startswith("SDFH") and name not in exempt}
    plain = [name for name, (master, *_rest) in components.items() if re.match(r"DFF[HL]Q", master) and name not in exempt]
    loads = {}
    driver_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            loads.setdefault(net, []).append((inst, pin))
            driver_net[(inst, pin)] = net

    def next_flops(net, seen):
        """Scan flops whose SI the net reaches through buffers and inverters, and whether a scan output does."""
        found, outputs = [], []
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                outputs.append(pin)
            elif inst in flops and pin == "SI":
                found.append(inst)
            elif pin == "A" and re.match(r"(BUF|HB|INV)", components.get(inst, ("",))[0]) and inst not in seen:
                seen.add(inst)
                more, ports = next_flops(driver_net.get((inst, "Y")), seen)
                found += more
                outputs += ports
        return found, outputs

    count = int(settings["scan_chains"])
    longest = int(settings["scan_longest"])
    lengths = []
    problems = []
    chained = set()
    for chain in range(count):
        net = driver_net.get(("PIN", f"scan_in[{chain}]")) or driver_net.get(("PIN", f"scan_in\\[{chain}\\]"))
        length = 0
        ended = False
        while net is not None:
            following, outputs = next_flops(net, set())
            if any(re.fullmatch(rf"scan_out\\?\[{chain}\\?\]", port) for port in outputs):
                ended = True
                break
            if len(following) != 1:
                break
            flop = following[0]
            if flop in chained:
                problems.append(f"chain {chain} meets {flop} twice")
                break
            chained.add(flop)
            length += 1
            net = driver_net.get((flop, "QN"))
        lengths.append(length)
        if not ended:
            problems.append(f"chain {chain} does not reach scan_out[{chain}] after {length} flops")
    problems += [f"{leaf(name)} matches {pattern} but is not a spare: {reason}" for name, reason in wired]
    problems += faults
    if not chained:
        report.item("scan chains", False, f"not stitched: {len(flops)} scan flops, {len(plain)} plain flops, no chain"
                    f"{'; ' + '; '.join(problems[:4]) if problems else ''}")
        return
    left_out = sorted(leaf(name) for name in flops - chained) + sorted(leaf(name) for name in plain)
    listed = f" ({', '.join(left_out[:5])}{', ...' if len(left_out) > 5 else ''})" if left_out else ""
    outside = len(flops) - len(chained)
    longest_found = max(lengths)
    report.item("scan chains", not problems and not outside and not plain and longest_found <= longest,
                f"{count} chains of {min(lengths)} to {longest_found} flops (at most {longest}), "
                f"{outside} scan flops and {len(plain)} plain flops outside them{listed}"
                f"{'; ' + '; '.join(problems[:4]) if problems else ''}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the lane")
    parser.add_argument("--setup", required=True, help="the block's setup.tcl")
    parser.add_argument("--spares", metavar="GLOB", help="leaf instance names of spare cells, which need no chain")
    parser.add_argument("--working", metavar="FILE", help="list of spares in use, which are checked as logic")
    parser.add_argument("--pin-group", action="append", default=[], metavar="EDGE:NAME:PATTERN[,PATTERN]",
                        help="a pin group beyond the setup file's, such as pins that a later release added")
    arguments = parser.parse_args()
    root = Path(__file__).resolve().parent.parent
    for path in (arguments.def_file, arguments.setup):
        if not Path(path).is_file():
            fail_to_run(f"no file {path}")

    print(f"check_floorplan: {arguments.def_file} against {arguments.setup}")
    settings = read_settings(arguments.setup)
    for text in arguments.pin_group:
        fields = text.split(":")
        if len(fields) != 3 or fields[0] not in ("top", "bottom") or not fields[1] or not fields[2]:
            fail_to_run(f"unparsed --pin-group {text}")
        settings["pin_groups"].append((fields[0], fields[1], fields[2].split(",")))
        print(f"check_floorplan: pin group {fields[1]} ({fields[2]}) on the {fields[0]} edge, beyond the setup file's")
    cells = read_lefs(kit_lefs(root))
    design = read_def(arguments.def_file)
    report = Report()
    core = check_utilization(report, design, cells, float(settings["utilization_target"]))
    check_macros(report, design, cells, settings, core)
    check_pins(report, design, settings)
    check_layers(report, design, settings)
    check_chains(report, design, settings, cells, arguments.spares, arguments.working)
    if report.failed:
        print(f"check_floorplan: FAIL ({', '.join(report.failed)})")
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
