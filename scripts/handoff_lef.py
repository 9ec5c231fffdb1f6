#!/usr/bin/env python3
"""Hand-off abstract of a hardened block."""

import argparse
import re
import sys
from pathlib import Path

# Shapes within half a database unit of the outline touch it
TOUCH = 0.0005
EDGES = ("north", "south", "east", "west")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


class CannotRun(Exception):
    pass


def say(message):
    print(f"handoff_lef: {message}", flush=True)


class Layer:
    """One LAYER statement of a port or of the obstructions, with its shapes."""

    def __init__(self, name, first):
        self.name = name
        self.first = first
        self.last = first
        self.rects = []


class Pin:
    def __init__(self, name, first):
        self.name = name
        self.first = first
        self.direction = None
        self.use = "SIGNAL"
        self.layers = []


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.pins = {}
        self.obstructions = []


def read_lef(path):
    """Read the one macro of an abstract, keeping the line range of every layer statement."""
    if not path.is_file():
        raise CannotRun(f"no LEF {path}")
    lines = path.read_text().splitlines()
    macro = None
    state = "library"
    pin = None
    layer = None
    unparsed = []
    for number, raw in enumerate(lines):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        head = words[0]
        if state == "library":
            if head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                continue
            if head == "UNITS":
                state = "units"
            elif head == "MACRO" and len(words) == 2:
                if macro is not None:
                    raise CannotRun(f"{path} holds more than one macro")
                macro = Macro(words[1])
                state = "macro"
            elif line == "END LIBRARY":
                state = "done"
            else:
                unparsed.append((number, raw))
        elif state == "units":
            if line == "END UNITS":
                state = "library"
            elif head != "DATABASE":
                unparsed.append((number, raw))
        elif state == "macro":
            if head in ("FOREIGN", "CLASS", "SYMMETRY", "ORIGIN"):
                if head == "ORIGIN" and [float(word) for word in words[1:3]] != [0.0, 0.0]:
                    raise CannotRun(f"{path}: the macro's origin is not 0 0")
            elif head == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro.size = (float(words[1]), float(words[3]))
            elif head == "PIN" and len(words) == 2:
                pin = Pin(words[1], number)
                if pin.name in macro.pins:
                    raise CannotRun(f"{path}: pin {pin.name} stands twice")
                macro.pins[pin.name] = pin
                state = "pin"
            elif line == "OBS":
                state = "obs"
            elif line == f"END {macro.name}":
                state = "library"
            else:
                unparsed.append((number, raw))
        elif state == "pin":
            if head == "DIRECTION" and len(words) == 2:
                pin.direction = words[1]
            elif head == "USE" and len(words) == 2:
                pin.use = words[1]
            elif head == "SHAPE" or head.startswith("ANTENNA"):
                continue
            elif line == "PORT":
                state = "port"
            elif line == f"END {pin.name}":
                state = "macro"
            else:
                unparsed.append((number, raw))
        elif state in ("port", "obs"):
            target = pin.layers if state == "port" else macro.obstructions
            if head == "LAYER" and len(words) == 2:
                layer = Layer(words[1], number)
                target.append(layer)
            elif head == "RECT" and layer is not None and len(words) == 5:
                layer.rects.append(tuple(float(word) for word in words[1:]))
                layer.last = number
            elif line == "END":
                layer = None
                state = "pin" if state == "port" else "macro"
            else:
                unparsed.append((number, raw))
        else:
            unparsed.append((number, raw))
    for number, raw in unparsed[:10]:
        say(f"FAIL unparsed line {number + 1} of {path}: {raw.strip()}")
    if unparsed:
        raise CannotRun(f"{len(unparsed)} unparsed lines in {path}")
    if macro is None or macro.size is None:
        raise CannotRun(f"{path} holds no macro with a size")
    if state != "done":
        raise CannotRun(f"{path} ends before END LIBRARY")
    return lines, macro


def read_ports(path, module):
    """Bit names and directions of a netlist module's ports."""
    if not path.is_file():
        raise CannotRun(f"no netlist {path}")
    text = path.read_text()
    start = re.search(rf"\bmodule\s+{re.escape(module)}\b", text)
    if not start:
        raise CannotRun(f"{path} has no module {module}")
    end = text.find("endmodule", start.end())
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
    for match in declaration.finditer(text, start.end(), end):
        direction, msb, lsb, names = match.groups()
        for name in (word.strip() for word in names.split(",")):
            if msb is None:
                ports[name] = direction.upper()
                continue
            low, high = sorted((int(msb), int(lsb)))
            for index in range(low, high + 1):
                ports[f"{name}[{index}]"] = direction.upper()
    if not ports:
        raise CannotRun(f"module {module} of {path} declares no ports")
    return ports


def touched_edges(rect, size):
    x1, y1, x2, y2 = rect
    width, height = size
    edges = []
    if y2 >= height - TOUCH:
        edges.append("north")
    if y1 <= TOUCH:
        edges.append("south")
    if x2 >= width - TOUCH:
        edges.append("east")
    if x1 <= TOUCH:
        edges.append("west")
    return edges


def trim(lines, macro, supply_layer, obstruction_layers):
    """Lines of the abstract without the supplies' other layers and the obstructions' other layers."""
    dropped = set()
    removed = {}
    blocks = [(layer, supply_layer) for name in SUPPLIES if name in macro.pins
              for layer in macro.pins[name].layers]
    for layer, keep in blocks:
        if layer.name != keep:
            dropped.update(range(layer.first, layer.last + 1))
            removed[f"supply shapes on {layer.name}"] = removed.get(f"supply shapes on {layer.name}", 0) + len(layer.rects)
    for layer in macro.obstructions:
        if layer.name not in obstruction_layers:
            dropped.update(range(layer.first, layer.last + 1))
            removed[f"obstructions on {layer.name}"] = removed.get(f"obstructions on {layer.name}", 0) + len(layer.rects)
    for what, count in sorted(removed.items()):
        say(f"removed {count} {what}")
    return [line for number, line in enumerate(lines) if number not in dropped]


def check(macro, edge_layers, supply_layer, obstruction_layers, ports):
    """Faults of the abstract against the hand-off's rules."""
    faults = []
    placed = {}
    for pin in macro.pins.values():
        if pin.name in SUPPLIES:
            continue
        shapes = [(layer.name, rect) for layer in pin.layers for rect in layer.rects]
        if not shapes:
            faults.append(f"pin {pin.name} has no shape")
        for layer, rect in shapes:
            edges = touched_edges(rect, macro.size)
            if not edges:
                faults.append(f"pin {pin.name} on {layer} touches no edge")
            for edge in edges:
                if edge not in edge_layers:
                    faults.append(f"pin {pin.name} is on the {edge} edge")
                elif layer not in edge_layers[edge]:
                    faults.append(f"pin {pin.name} on the {edge} edge is on {layer}, not {'/'.join(edge_layers[edge])}")
                else:
                    placed[(edge, layer)] = placed.get((edge, layer), 0) + 1
    for name, use in SUPPLIES.items():
        pin = macro.pins.get(name)
        if pin is None:
            faults.append(f"no supply pin {name}")
            continue
        if pin.use != use:
            faults.append(f"supply pin {name} has USE {pin.use}, not {use}")
        straps = sum(len(layer.rects) for layer in pin.layers if layer.name == supply_layer)
        others = sorted({layer.name for layer in pin.layers if layer.name != supply_layer})
        if others:
            faults.append(f"supply pin {name} has shapes on {', '.join(others)}")
        if not straps:
            faults.append(f"supply pin {name} has no shape on {supply_layer}")
        else:
            say(f"supply pin {name}: {straps} straps on {supply_layer}")
    blocked = [layer.name for layer in macro.obstructions if layer.rects]
    for name in obstruction_layers:
        if name not in blocked:
            faults.append(f"no obstruction on {name}")
    for name in sorted(set(blocked) - set(obstruction_layers)):
        faults.append(f"obstruction on {name}")
    if ports is not None:
        signal_pins = {pin.name: pin.direction for pin in macro.pins.values() if pin.name not in SUPPLIES}
        for name in sorted(set(ports) - set(signal_pins)):
            faults.append(f"port {name} of the netlist has no pin")
        for name in sorted(set(signal_pins) - set(ports)):
            faults.append(f"pin {name} is no port of the netlist")
        for name in sorted(set(ports) & set(signal_pins)):
            if ports[name] != signal_pins[name]:
                faults.append(f"pin {name} is {signal_pins[name]}, the port {ports[name]}")
    for (edge, layer), count in sorted(placed.items()):
        say(f"{count} pin shapes on the {edge} edge on {layer}")
    return faults


def layer_list(text):
    """M1-M7 or M4,M6 as a list of layer names."""
    match = re.fullmatch(r"([A-Za-z]+)(\d+)-\1(\d+)", text)
    if match:
        prefix, low, high = match.group(1), int(match.group(2)), int(match.group(3))
        return [f"{prefix}{index}" for index in range(low, high + 1)]
    return [name for name in text.split(",") if name]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=("make", "check"))
    parser.add_argument("--lef", type=Path, required=True, help="raw abstract to trim, or the abstract to check")
    parser.add_argument("--out", type=Path, help="trimmed abstract (make)")
    parser.add_argument("--netlist", type=Path, help="netlist whose ports the pins must match")
    parser.add_argument("--module", help="module of the netlist, by default the macro's name")
    parser.add_argument("--edge", action="append", default=[], metavar="EDGE=LAYERS",
                        help="an edge that may hold signal pins, and their layers (north=M5,M7)")
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--obstructions", required=True, help="layers of the obstructions (M1-M7)")
    args = parser.parse_args()

    edge_layers = {}
    for item in args.edge:
        edge, _, layers = item.partition("=")
        if edge not in EDGES or not layers:
            parser.error(f"--edge {item}: give EDGE=LAYERS with an edge of {', '.join(EDGES)}")
        edge_layers[edge] = layer_list(layers)
    if not edge_layers:
        parser.error("name at least one --edge")
    obstruction_layers = layer_list(args.obstructions)

    try:
        lines, macro = read_lef(args.lef)
        say(f"read {args.lef}: macro {macro.name}, {macro.size[0]:g} x {macro.size[1]:g} um, {len(macro.pins)} pins")
        ports = None
        if args.netlist:
            ports = read_ports(args.netlist, args.module or macro.name)
            say(f"read {args.netlist}: {len(ports)} port bits of {args.module or macro.name}")
        if args.command == "make":
            if not args.out:
                parser.error("make needs --out")
            trimmed = trim(lines, macro, args.supply_layer, obstruction_layers)
            partial = args.out.with_name(args.out.name + ".partial")
            partial.write_text("\n".join(trimmed) + "\n")
            lines, macro = read_lef(partial)
        faults = check(macro, edge_layers, args.supply_layer, obstruction_layers, ports)
    except CannotRun as error:
        say(f"FAIL {error}")
        return 1
    for fault in faults:
        say(f"FAIL {fault}")
    if faults:
        say(f"FAIL {len(faults)} faults in the abstract of {macro.name}")
        return 1
    if args.command == "make":
        partial.replace(args.out)
        say(f"wrote {args.out}")
    say(f"PASS pins on {', '.join(edge_layers)} only, supplies on {args.supply_layer} only, "
        f"obstructions on {args.obstructions} only")
    return 0


if __name__ == "__main__":
    sys.exit(main())
