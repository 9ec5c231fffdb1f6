#!/usr/bin/env python3
"""Fan-in cones of an ECO's changed registers and of the new input pins of its blocks."""

import argparse
import fnmatch
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from netlist import CannotRun, connect, kit_lefs, pin_bits, read_lefs, read_netlist  # noqa: E402

SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG", "ASYNC")
CLOCK_PINS = {"CLK"}


def is_sequential(master):
    return master.startswith(SEQUENTIAL)


def output_pins(cell, masters):
    view = masters[cell.master]["pins"]
    return [pin for pin, _ in pin_bits(cell) if view[pin]["direction"] == "OUTPUT"]


class Design:
    def __init__(self, path, masters):
        self.netlist = read_netlist(path)
        self.masters = masters
        self.drivers, self.loads = connect(self.netlist, masters)
        self.cells = self.netlist.cells

    def is_block(self, cell):
        return self.masters[cell.master]["class"].startswith("BLOCK")

    def boundary(self, cell):
        return cell is None or is_sequential(cell.master) or self.is_block(cell)

    def driver(self, net):
        found = self.drivers.get(net, [])
        if len(found) != 1:
            raise CannotRun(f"net {net} has {len(found)} drivers")
        return found[0]

    def cone(self, register):
        """Combinational cells behind a register's data pins, and the boundary nets."""
        return self.cone_of([net for pin, net in pin_bits(self.cells[register]) if pin not in CLOCK_PINS
                             and self.masters[self.cells[register].master]["pins"][pin]["direction"] != "OUTPUT"])

    def cone_of(self, nets):
        """Combinational cells behind some nets, and the boundary nets."""
        cells = {}
        boundary = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            cell, _ = self.driver(net)
            if self.boundary(cell):
                boundary.add(net)
                continue
            if cell.name in cells:
                continue
            cells[cell.name] = cell
            for pin, bit in pin_bits(cell):
                if self.masters[cell.master]["pins"][pin]["direction"] != "OUTPUT":
                    stack.append(bit)
        return cells, boundary


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--old", required=True, help="netlist of the released RTL")
    parser.add_argument("--changed", nargs="*", default=[], help="registers whose logic the change rewrites")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF views beyond the kit's")
    parser.add_argument("--same", nargs="*", default=[],
                        help="NEW=OLD: a register that synthesis names anew, beyond those matched by the name before '$'")
    parser.add_argument("--block-pins", nargs="*", default=[],
                        help="input pins of the blocks that the change adds, whose cones are built too")
    parser.add_argument("--prefix", required=True, help="prefix of new cell and net names")
    parser.add_argument("--tcl", required=True, help="cone data for the layout stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        masters = read_lefs(kit_lefs() + args.lef)
        print(f"cones: reading {args.new} and {args.old}")
        new = Design(args.new, masters)
        old = Design(args.old, masters)
    except CannotRun as error:
        print(f"cones: FAIL {error}")
        return 1

    # Match the registers that synthesis names anew to the release's
    failures = []
    renamed = {}
    for pair in args.same:
        new_name, _, old_name = pair.partition("=")
        if new_name not in new.cells or old_name not in old.cells or old_name in new.cells:
            failures.append(f"register pair {pair} does not name a new register and a release register")
            continue
        renamed[new_name] = old_name
    # A register whose flop kind synthesis names differently keeps its place under the release's name
    gone_by_base = {}
    for name, cell in old.cells.items():
        if is_sequential(cell.master) and name not in new.cells:
            gone_by_base.setdefault(name.split("$")[0], []).append(name)
    for name, cell in new.cells.items():
        if not is_sequential(cell.master) or name in old.cells or name in renamed:
            continue
        match = gone_by_base.get(name.split("$")[0], [])
        if len(match) == 1 and match[0] not in renamed.values():
            renamed[name] = match[0]
    release_name = {name: renamed.get(name, name) for name in new.cells}

    # Find new and changed registers
    new_registers = sorted(name for name, cell in new.cells.items()
                           if is_sequential(cell.master) and release_name[name] not in old.cells)
    kept = {release_name[name] for name in new.cells}
    gone = sorted(name for name, cell in old.cells.items()
                  if is_sequential(cell.master) and name not in kept)
    changed = sorted(name for name, cell in new.cells.items() if is_sequential(cell.master)
                     and release_name[name] in old.cells
                     and any(fnmatch.fnmatchcase(release_name[name], p) for p in args.changed))
    if gone:
        failures.append(f"{len(gone)} registers of the release are gone, first {gone[0]}")
    for pattern in args.changed:
        if not any(fnmatch.fnmatchcase(release_name[name], pattern) for name in changed):
            failures.append(f"changed register pattern {pattern} matches nothing")
    print(f"cones: {len(new_registers)} new registers, {len(changed)} changed")

    # Synthesis restructures logic all over the flat netlist, so kept registers are not compared
    # here. The equivalence of the changed top with this synthesis shows that the list is whole.
    # Collect the cones
    cells = {}
    boundary = set()
    for name in new_registers + changed:
        cone, edge = new.cone(name)
        cells.update(cone)
        boundary |= edge
    copied = set(cells) | set(new_registers)

    # Cones of the blocks' new input pins
    block_pins = []
    for name, cell in sorted(new.cells.items()):
        if not new.is_block(cell):
            continue
        view = masters[cell.master]["pins"]
        for pin, net in pin_bits(cell):
            direction = view[pin if pin in view else pin.split("[")[0]]["direction"]
            if direction == "OUTPUT" or not any(fnmatch.fnmatchcase(pin, p) for p in args.block_pins):
                continue
            cone, edge = new.cone_of([net])
            cells.update(cone)
            boundary |= edge
            block_pins.append((name, pin, net))
    for pattern in args.block_pins:
        if not any(fnmatch.fnmatchcase(pin, pattern) for _, pin, _ in block_pins):
            failures.append(f"block pin pattern {pattern} matches nothing")
    copied = set(cells) | set(new_registers)
    block_pin_names = {(name, pin) for name, pin, _ in block_pins}

    # Every load of a new register must be copied too, or be one of the blocks' new pins
    for name in new_registers:
        for pin in output_pins(new.cells[name], masters):
            net = dict(pin_bits(new.cells[name]))[pin]
            for load, load_pin in new.loads.get(net, []):
                if load is not None and (load.name, load_pin) in block_pin_names:
                    continue
                if load is None or (load.name not in copied and load.name not in changed):
                    where = "a port" if load is None else f"{load.name}/{load_pin}"
                    failures.append(f"new register {name} drives {where}, outside the change")

    # Name the boundary nets by their drivers
    sources = {}
    for net in sorted(boundary):
        cell, pin = new.driver(net)
        if cell is None:
            sources[net] = ("port", pin, "")
        elif cell.name in new_registers:
            sources[net] = ("new", cell.name, pin)
        elif release_name.get(cell.name, cell.name) in old.cells:
            sources[net] = ("cell", release_name.get(cell.name, cell.name), pin)
        else:
            failures.append(f"boundary net {net} is driven by {cell.name}, which the release lacks")

    # Write the layout stage's data
    nets = {}

    def net_key(net):
        if net in sources and sources[net][0] != "new":
            return None
        if net not in nets:
            nets[net] = f"{args.prefix}net_{len(nets)}"
        return nets[net]

    lines = ["# Generated by eco/stray_fill/cones.py from the synthesized netlists; do not edit", ""]
    lines.append("set eco_boundary {")
    for net, (kind, name, pin) in sorted(sources.items()):
        if kind != "new":
            lines.append(f"  {tcl_word(net)} {{{kind} {tcl_word(name)} {tcl_word(pin)}}}")
    lines.append("}")
    lines.append("set eco_cells {")
    for name in sorted(cells):
        cell = cells[name]
        pins = []
        for pin, bit in pin_bits(cell):
            key = net_key(bit)
            pins.append(f"{pin} {tcl_word(key if key else bit)}")
        lines.append(f"  {tcl_word(args.prefix + name)} {cell.master} {{{' '.join(pins)}}}")
    lines.append("}")
    lines.append("set eco_new_registers {")
    for name in new_registers:
        cell = new.cells[name]
        pins = []
        for pin, bit in pin_bits(cell):
            if pin in CLOCK_PINS:
                continue
            key = net_key(bit)
            pins.append(f"{pin} {tcl_word(key if key else bit)}")
        lines.append(f"  {tcl_word(name)} {cell.master} {{{' '.join(pins)}}}")
    lines.append("}")
    lines.append("set eco_renamed {")
    for new_name, old_name in sorted(renamed.items()):
        lines.append(f"  {tcl_word(old_name)} {tcl_word(new_name)}")
    lines.append("}")
    lines.append("set eco_block_pins {")
    for name, pin, net in block_pins:
        key = net_key(net)
        lines.append(f"  {tcl_word(name)} {tcl_word(pin)} {tcl_word(key if key else net)}")
    lines.append("}")
    lines.append("set eco_changed_registers {")
    for name in changed:
        cell = new.cells[name]
        pins = []
        for pin, bit in pin_bits(cell):
            if pin in CLOCK_PINS or masters[cell.master]["pins"][pin]["direction"] == "OUTPUT":
                continue
            key = net_key(bit)
            pins.append(f"{pin} {tcl_word(key if key else bit)}")
        lines.append(f"  {tcl_word(release_name[name])} {cell.master} {{{' '.join(pins)}}}")
    lines.append("}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    # Report
    masters_used = {}
    for cell in cells.values():
        masters_used[cell.master] = masters_used.get(cell.master, 0) + 1
    report = [
        f"new registers {len(new_registers)}",
        f"changed registers {len(changed)}",
        f"cone cells {len(cells)}",
        f"block pins {len(block_pins)}",
        f"boundary nets {len(sources)}",
        f"new nets {len(nets)}",
    ]
    report += [f"register new {name}" for name in new_registers]
    report += [f"register changed {name}" for name in changed]
    report += [f"register renamed {old_name} to {new_name}" for new_name, old_name in sorted(renamed.items())]
    report += [f"block pin {name} {pin}" for name, pin, _ in block_pins]
    report += [f"master {name} {count}" for name, count in sorted(masters_used.items())]
    report += [f"boundary {kind} {name} {pin}".rstrip() for kind, name, pin in sorted(set(sources.values()))]
    Path(args.report).write_text("\n".join(report) + "\n")
    for line in report[:6]:
        print(f"cones: {line}")
    for failure in failures:
        print(f"cones: FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
