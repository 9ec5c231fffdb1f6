#!/usr/bin/env python3
"""Fan-in cones of an ECO's new and changed registers."""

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
        cells = {}
        boundary = set()
        stack = [net for pin, net in pin_bits(self.cells[register]) if pin not in CLOCK_PINS
                 and self.masters[self.cells[register].master]["pins"][pin]["direction"] != "OUTPUT"]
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
    parser.add_argument("--changed", nargs="+", required=True, help="registers whose logic the change rewrites")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF views beyond the kit's")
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

    # Find new and changed registers
    new_registers = sorted(name for name, cell in new.cells.items()
                           if is_sequential(cell.master) and name not in old.cells)
    gone = sorted(name for name, cell in old.cells.items()
                  if is_sequential(cell.master) and name not in new.cells)
    changed = sorted(name for name, cell in new.cells.items() if is_sequential(cell.master)
                     and name in old.cells and any(fnmatch.fnmatchcase(name, p) for p in args.changed))
    failures = []
    if gone:
        failures.append(f"{len(gone)} registers of the release are gone, first {gone[0]}")
    for pattern in args.changed:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in changed):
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

    # Every load of a new register must be copied too
    for name in new_registers:
        for pin in output_pins(new.cells[name], masters):
            net = dict(pin_bits(new.cells[name]))[pin]
            for load, load_pin in new.loads.get(net, []):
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
        elif cell.name in old.cells:
            sources[net] = ("cell", cell.name, pin)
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

    lines = ["# Generated by eco/queries_done/cones.py from the synthesized netlists; do not edit", ""]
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
    lines.append("set eco_changed_registers {")
    for name in changed:
        cell = new.cells[name]
        pins = []
        for pin, bit in pin_bits(cell):
            if pin in CLOCK_PINS or masters[cell.master]["pins"][pin]["direction"] == "OUTPUT":
                continue
            key = net_key(bit)
            pins.append(f"{pin} {tcl_word(key if key else bit)}")
        lines.append(f"  {tcl_word(name)} {cell.master} {{{' '.join(pins)}}}")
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
        f"boundary nets {len(sources)}",
        f"new nets {len(nets)}",
    ]
    report += [f"register new {name}" for name in new_registers]
    report += [f"register changed {name}" for name in changed]
    report += [f"master {name} {count}" for name, count in sorted(masters_used.items())]
    report += [f"boundary {kind} {name} {pin}".rstrip() for kind, name, pin in sorted(set(sources.values()))]
    Path(args.report).write_text("\n".join(report) + "\n")
    for line in report[:5]:
        print(f"cones: {line}")
    for failure in failures:
        print(f"cones: FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
