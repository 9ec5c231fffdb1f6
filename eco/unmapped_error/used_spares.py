#!/usr/bin/env python3
"""Used spares of a level"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import netlist as gates  # noqa: E402

SCRIPT = "eco/unmapped_error/used_spares.py"
SPARE_NAME = re.compile(r"spare_(i\d+)_(.+)_(\d+)")


def say(message):
    print(f"used_spares: {message}", flush=True)


def leaf(name):
    return name.rsplit("/", 1)[-1]


def is_tie(master):
    return master.startswith("TIE")


def signal_pins(masters, master):
    """Signal pins of a master and their directions."""
    view = masters.get(master)
    if view is None:
        raise gates.CannotRun(f"no LEF view of {master}")
    return {pin: entry["direction"] for pin, entry in view["pins"].items() if entry["use"] not in ("POWER", "GROUND")}


def from_netlist(path, masters, pattern):
    """Spare-named cells, their pins' nets and the members of every net, from a flat netlist."""
    design = gates.read_netlist(path)
    cells = {}
    pins = {}
    members = {}
    for port in design.ports:
        for bit in design.bits(port):
            members.setdefault(bit, []).append(("PIN", bit))
    for cell in design.cells.values():
        named = fnmatch.fnmatchcase(leaf(cell.name), pattern)
        if named:
            cells[cell.name] = cell.master
            pins[cell.name] = {}
        for pin, net in gates.pin_bits(cell):
            if named:
                pins[cell.name][pin] = net
            if not net.startswith("1'b"):
                members.setdefault(net, []).append((cell.name, pin))
    say(f"{path}: {len(design.cells):,} cells, {len(cells):,} match {pattern}")
    return cells, pins, members


def from_def(path, pattern):
    """The same from a DEF: its components and the nets that join a spare-named cell."""
    components = gates.read_def_components(path)
    cells = {name: entry["master"] for name, entry in components.items() if fnmatch.fnmatchcase(leaf(name), pattern)}
    pins = {name: {} for name in cells}
    members = {}
    text = Path(path).read_text()
    for entry in gates.def_section(text, "NETS", path):
        # read the connections alone, ahead of any routing points
        head = re.split(r"\s\+\s", entry, maxsplit=1)[0]
        match = re.match(r"- (\S+)", head)
        if not match:
            raise gates.CannotRun(f"{path}: unparsed net: {entry[:80]}")
        connections = [(gates.unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        if not any(inst in cells for inst, _ in connections):
            continue
        net = gates.unescape(match.group(1))
        for inst, pin in connections:
            if inst == "PIN":
                pin = gates.unescape(pin)
            members.setdefault(net, []).append((inst, pin))
            if inst in pins:
                if pin in pins[inst]:
                    raise gates.CannotRun(f"{path}: pin {inst} {pin} is on nets {pins[inst][pin]} and {net}")
                pins[inst][pin] = net
    say(f"{path}: {len(components):,} components, {len(cells):,} match {pattern}")
    return cells, pins, members


def judge(cells, pins, members, masters):
    """Why each spare-named cell is not wired as a spare (None while it is), and the cells of no island."""
    island = {}
    problems = []
    for name in cells:
        match = SPARE_NAME.fullmatch(leaf(name))
        if match:
            island[name] = match.group(1)
        else:
            problems.append(f"{name} ({cells[name]}) is named as a spare, but its name gives no island")

    # Find the nets of each island's ties
    tie_nets = {}
    for name, master in cells.items():
        if is_tie(master) and name in island:
            for pin, direction in signal_pins(masters, master).items():
                if direction == "OUTPUT" and pins[name].get(pin):
                    tie_nets[pins[name][pin]] = island[name]

    # Judge gates and flops first, since a tie is in use when it feeds one in use
    reasons = {}
    for name, master in cells.items():
        if is_tie(master) or name not in island:
            continue
        reason = None
        for pin, direction in sorted(signal_pins(masters, master).items()):
            net = pins[name].get(pin)
            if direction == "INPUT":
                if not net:
                    problems.append(f"{name} ({master}): input {pin} is open, so it is neither a spare nor a working cell")
                    reason = reason or f"input {pin} is open"
                elif tie_nets.get(net) != island[name]:
                    reason = reason or f"input {pin} is on net {net}, which no tie of {island[name]} drives"
            elif net:
                loads = [member for member in members.get(net, []) if member != (name, pin)]
                if loads:
                    reason = reason or f"output {pin} drives {describe(loads)}"
        reasons[name] = reason

    for name, master in cells.items():
        if not is_tie(master) or name not in island:
            continue
        reason = None
        for pin, direction in sorted(signal_pins(masters, master).items()):
            net = pins[name].get(pin)
            if direction != "OUTPUT" or not net:
                continue
            outside = [(inst, other) for inst, other in members.get(net, []) if (inst, other) != (name, pin)
                       and (inst not in cells or is_tie(cells[inst]) or island.get(inst) != island[name]
                            or reasons.get(inst))]
            if outside:
                reason = f"output {pin} drives {describe(outside)}"
        reasons[name] = reason
    for name in cells:
        if name not in island:
            reasons[name] = "its name gives no island"
    return reasons, problems


def describe(ends, limit=3):
    names = [f"port {pin}" if inst == "PIN" else f"{inst} {pin}" for inst, pin in ends]
    return ", ".join(names[:limit]) + (f" and {len(names) - limit} more" if len(names) > limit else "")


def line_of(name, cells, pins, members, reasons, masters):
    """One line of the list: the cell, its master, its pins' nets and what its outputs drive."""
    master = cells[name]
    directions = signal_pins(masters, master)
    wired = " ".join(f"{pin}={pins[name][pin]}" for pin in sorted(pins[name]))
    loads = []
    spare_pins = 0
    for pin in sorted(pins[name]):
        if directions.get(pin) != "OUTPUT":
            continue
        for inst, other in members.get(pins[name][pin], []):
            if (inst, other) == (name, pin):
                continue
            if inst in cells and reasons.get(inst) is None:
                spare_pins += 1
            else:
                loads.append(f"port {other}" if inst == "PIN" else f"{inst} {other}")
    driven = ", ".join(loads) if loads else "nothing"
    if spare_pins:
        driven = f"{driven} and {spare_pins} inputs of spares" if loads else f"{spare_pins} inputs of spares"
    return f"{name} {master} {wired} -> {driven}"


def used_of(source, cells, pins, members, masters):
    reasons, problems = judge(cells, pins, members, masters)
    used = {name: line_of(name, cells, pins, members, reasons, masters)
            for name in sorted(cells) if reasons[name]}
    islands = {SPARE_NAME.fullmatch(leaf(name)).group(1) for name in cells if SPARE_NAME.fullmatch(leaf(name))}
    touched = {SPARE_NAME.fullmatch(leaf(name)).group(1) for name in used if SPARE_NAME.fullmatch(leaf(name))}
    say(f"{source}: {len(used)} of {len(cells):,} spare cells are used, in {len(touched)} of {len(islands)} islands")
    for name in used:
        say(f"  {used[name]} ({reasons[name]})")
    return used, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="the level's final netlist")
    parser.add_argument("--def", dest="def_file", help="the level's final DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a block that the level places")
    parser.add_argument("--spares", default="spare_*", metavar="GLOB", help="leaf instance names of spare cells")
    parser.add_argument("--target", default="make r13-used-spares", help="the command named in the list's header")
    parser.add_argument("--out", type=Path, required=True, help="the list to write")
    options = parser.parse_args()
    if options.out.exists():
        options.out.unlink()
    try:
        if not options.netlist and not options.def_file:
            raise gates.CannotRun("give --netlist, --def or both")
        masters = gates.read_lefs(gates.kit_lefs() + options.lef)
        found = {}
        problems = []
        if options.netlist:
            say(f"reading {options.netlist}")
            found["netlist"], more = used_of(options.netlist, *from_netlist(options.netlist, masters, options.spares),
                                             masters)
            problems += [f"{options.netlist}: {problem}" for problem in more]
        if options.def_file:
            say(f"reading {options.def_file}")
            found["DEF"], more = used_of(options.def_file, *from_def(options.def_file, options.spares), masters)
            problems += [f"{options.def_file}: {problem}" for problem in more]
    except (gates.CannotRun, OSError) as error:
        say(f"cannot run: {error}")
        return 2

    # Hold the netlist and the DEF to the same list
    if len(found) == 2:
        for name in sorted(found["netlist"].keys() | found["DEF"].keys()):
            netlist_line = found["netlist"].get(name)
            def_line = found["DEF"].get(name)
            if netlist_line is None or def_line is None:
                problems.append(f"{name} is used in the {'netlist' if def_line is None else 'DEF'} alone")
            elif netlist_line.split(" -> ")[0] != def_line.split(" -> ")[0]:
                problems.append(f"{name} is wired differently: netlist {netlist_line}; DEF {def_line}")
        if not problems:
            say("the netlist and the DEF give the same used spares, pin for pin")
    for problem in problems:
        say(f"FAIL {problem}")
    if problems:
        say(f"FAIL: {len(problems)} finding{'s' if len(problems) != 1 else ''}, so no list is written")
        return 1

    # Write the lines of the DEF where there is one
    used = found.get("DEF", found.get("netlist"))
    sources = " and ".join(path for path in (options.netlist, options.def_file) if path)
    lines = [
        f"# Used spares: cells named {options.spares} that are wired into the logic",
        f"# Generated by {SCRIPT} ({options.target}) from {sources}. Do not edit by hand.",
        "# cell master pin=net ... -> what its outputs drive",
    ]
    lines += list(used.values())
    options.out.parent.mkdir(parents=True, exist_ok=True)
    options.out.write_text("\n".join(lines) + "\n")
    say(f"wrote {options.out}: {len(used)} used spare{'s' if len(used) != 1 else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
