#!/usr/bin/env python3
"""Port arcs of a timing model against the block's own paths."""

import argparse
import bisect
import re
import sys
from pathlib import Path

# Differences up to this many ps are rounding and table interpolation
CLOSE_PS = 3.0

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


class CannotRun(Exception):
    pass


def say(message):
    print(f"handoff_ports: {message}", flush=True)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def read_liberty(path):
    """Parse a Liberty file into nested groups."""
    if not path.is_file():
        raise CannotRun(f"no Liberty file {path}")
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def expect(value):
        nonlocal position
        if position >= len(tokens) or tokens[position] != value:
            found = tokens[position] if position < len(tokens) else "the end"
            raise CannotRun(f"{path}: expected '{value}' at token {position}, found {found}")
        position += 1

    def statements(group):
        nonlocal position
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] != ";":
                    value.append(tokens[position])
                    position += 1
                position += 1
                group.attributes[name] = unquote(" ".join(value))
            elif tokens[position] == "(":
                position += 1
                args = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        args.append(unquote(tokens[position]))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, args)
                    statements(child)
                    expect("}")
                    group.groups.append(child)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    group.complex.setdefault(name, []).append(args)
            else:
                raise CannotRun(f"{path}: unparsed statement at '{name} {tokens[position]}'")

    root = Group("file", [])
    statements(root)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise CannotRun(f"{path} holds {len(libraries)} libraries, not one")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Model:
    """The one cell of a timing model, with its table templates."""

    def __init__(self, library):
        self.templates = {}
        for template in library.children("lu_table_template"):
            variables = [template.attributes.get(f"variable_{index}") for index in (1, 2)]
            indexes = [numbers(template.complex[f"index_{index}"][0][0])
                       for index in (1, 2) if f"index_{index}" in template.complex]
            self.templates[template.args[0]] = list(zip(variables, indexes))
        cells = library.children("cell")
        if len(cells) != 1:
            raise CannotRun(f"the model holds {len(cells)} cells, not one")
        self.cell = cells[0].args[0]
        self.pins = {}
        for pin in cells[0].children("pin"):
            self.pins[pin.args[0]] = pin
        for bus in cells[0].children("bus"):
            for pin in bus.children("pin"):
                self.pins[pin.args[0]] = pin

    def arcs(self, pin_name, related, kinds, early):
        """Timing groups of a pin from a related pin (any, if None), of the given types, early (sdf_cond) or late."""
        if pin_name not in self.pins:
            raise CannotRun(f"the model has no pin {pin_name}")
        found = []
        for timing in self.pins[pin_name].children("timing"):
            if related is not None and timing.attributes.get("related_pin") != related:
                continue
            if timing.attributes.get("timing_type") not in kinds:
                continue
            if early is not None and ("sdf_cond" in timing.attributes) != early:
                continue
            found.append(timing)
        return found

    def value(self, table, point):
        """A table's value at a point, by linear interpolation along each index."""
        if table.args[0] == "scalar":
            return numbers(table.complex["values"][0][0])[0]
        axes = self.templates[table.args[0]]
        rows = [numbers(row) for row in table.complex["values"][0]]
        positions = []
        for variable, index in axes:
            if variable not in point:
                raise CannotRun(f"no value given for the table variable {variable}")
            positions.append(locate(index, point[variable]))
        if len(axes) == 1:
            (low, high, share), = positions
            row = rows[0]
            return row[low] + (row[high] - row[low]) * share
        (row_low, row_high, row_share), (column_low, column_high, column_share) = positions

        def along(row):
            return rows[row][column_low] + (rows[row][column_high] - rows[row][column_low]) * column_share

        return along(row_low) + (along(row_high) - along(row_low)) * row_share


def locate(index, value):
    """Neighbouring entries of an index around a value, and the share of the way between them."""
    if len(index) == 1:
        return 0, 0, 0.0
    high = min(max(bisect.bisect_left(index, value), 1), len(index) - 1)
    low = high - 1
    return low, high, (value - index[low]) / (index[high] - index[low])


def read_paths(path):
    """Paths of report_checks in full format, each under the query line that asked for it."""
    if not path.is_file():
        raise CannotRun(f"no report {path}")
    sections = re.split(r"(?m)^Query: (.*)$", path.read_text())
    if sections[0].strip():
        raise CannotRun(f"{path}: text before the first query")
    paths = []
    for query, block in zip(sections[1::2], sections[2::2]):
        asked = re.fullmatch(r"from (\S+)(?: to (\S+))? (max|min)|to (\S+) from (\S+) (max|min)", query.strip())
        if not asked:
            raise CannotRun(f"{path}: unparsed query '{query}'")
        if asked.group(1):
            entry = {"direction": "input", "port": asked.group(1), "side": asked.group(3), "clock": asked.group(2)}
        else:
            entry = {"direction": "output", "port": asked.group(4), "side": asked.group(6), "clock": asked.group(5)}
        paths.append(entry)
        if block.strip() == "No paths found.":
            entry["found"] = False
            continue
        if block.count("Startpoint: ") != 1:
            raise CannotRun(f"{path}: query '{query}' gave {block.count('Startpoint: ')} paths, not one")
        entry["found"] = True
        start = re.search(r"(?m)^Startpoint: (\S+)\s*\n?\s*\((.*?)\)", block)
        end = re.search(r"(?m)^Endpoint: (\S+)\s*\n?\s*\((.*?)\)", block)
        side = re.search(r"(?m)^Path Type: (max|min)$", block)
        arrival = re.search(r"(?m)^\s*([-0-9.]+)\s+data arrival time$", block)
        if not (start and end and side and arrival) or side.group(1) != entry["side"]:
            raise CannotRun(f"{path}: unparsed path of query '{query}'")
        entry.update(start=start.group(1), end=end.group(1), end_kind=end.group(2), arrival=float(arrival.group(1)))
        clocks = re.findall(r"(?m)^\s*[-0-9.]+\s+([-0-9.]+)\s+clock (\S+) \((rise|fall) edge\)$", block)
        bound = re.search(r"(?m)^\s*([-0-9.]+)\s+[-0-9.]+\s+(max_delay|min_delay)$", block)
        if bound:
            entry["bound"] = (bound.group(2), float(bound.group(1)))
        elif not clocks:
            raise CannotRun(f"{path}: the path of query '{query}' has neither clocks nor a delay bound")
        entry["launch"] = (clocks[0][1], float(clocks[0][0])) if clocks else None
        entry["capture"] = (clocks[-1][1], float(clocks[-1][0])) if len(clocks) > 1 else None
        required = re.search(r"(?m)^\s*([-0-9.]+)\s+data required time$", block)
        entry["required"] = float(required.group(1)) if required else None
        uncertainty = re.search(r"(?m)^\s*([-0-9.]+)\s+[-0-9.]+\s+clock uncertainty$", block)
        entry["uncertainty"] = float(uncertainty.group(1)) if uncertainty else 0.0
        kind = "in" if entry["direction"] == "input" else "out"
        line = re.search(rf"(?m)^\s*[-0-9.]+\s+([-0-9.]+) ([\^v]) {re.escape(entry['port'])} \({kind}\)$", block)
        if not line:
            raise CannotRun(f"{path}: the path of query '{query}' does not pass {entry['port']}")
        entry["port_time"] = float(line.group(1))
        entry["edge"] = "rise" if line.group(2) == "^" else "fall"
        external = re.search(r"(?m)^\s*[-0-9.]+\s+([-0-9.]+) [\^v] input external delay$", block)
        if entry["direction"] == "input":
            if not external:
                raise CannotRun(f"{path}: the path of query '{query}' has no external delay")
            entry["port_time"] = float(external.group(1))
    if not paths:
        raise CannotRun(f"{path} holds no queries")
    return paths


def compare(model, paths, load, clock_slew, input_slew, derates):
    """Rows of port, check, clock, edge, the block's own figure, the model's, the model's as timed and a note."""
    rows = []
    for path in paths:
        port, side = path["port"], path["side"]
        if path["direction"] == "input":
            check = "setup" if side == "max" else "hold"
            kinds = ("setup_rising",) if side == "max" else ("hold_rising",)
            point = {"related_pin_transition": clock_slew, "constrained_pin_transition": input_slew}
        else:
            check = "clock to output, late" if side == "max" else "clock to output, early"
            kinds = ("rising_edge",)
            point = {"input_net_transition": clock_slew, "total_output_net_capacitance": load}
        early = None if path["direction"] == "input" else side == "min"

        # Take the clock of the model's arc from the path, else from the model
        if path["direction"] == "output":
            clock = path["clock"]
        elif path.get("capture"):
            clock = path["capture"][0]
        elif path["clock"]:
            clock = path["clock"]
        else:
            related = sorted({timing.attributes.get("related_pin") for timing in model.arcs(port, None, kinds, early)})
            clock = related[0] if len(related) == 1 else None
        arcs = model.arcs(port, clock, kinds, early) if clock else []
        edges = [path["edge"]] if path.get("found") else ["rise", "fall"]
        names = [f"{edge}_constraint" if path["direction"] == "input" else f"cell_{edge}" for edge in edges]
        tables = [group for arc in arcs for name in names for group in arc.children(name)]
        values = [model.value(table, point) for table in tables]
        modelled = None
        if values:
            modelled = max(values) if side == "max" or check == "hold" else min(values)

        # Work out the block's own figure, where its path is clocked at both ends
        own = None
        note = ""
        if not path["found"]:
            note = "no path in the block"
        elif "bound" in path:
            note = f"block bounds it by {path['bound'][0]} {path['bound'][1]:g}"
        elif path["direction"] == "input":
            edge_time = path["capture"][1]
            through = path["arrival"] - path["port_time"]
            if side == "max":
                own = through - (path["required"] - edge_time) + path["uncertainty"]
            else:
                own = (path["required"] - edge_time) - path["uncertainty"] - through
        else:
            own = path["port_time"] - path["launch"][1]
        if modelled is None and not note:
            raise CannotRun(f"the model has no {check} arc of {port} from {clock}")
        if modelled is None:
            note += ", no arc in the model"

        # Derate the model's delay arcs as the constraints derate every cell
        # Its checks already hold the derated paths inside the block, and a derate leaves checks alone.
        timed = modelled
        if modelled is not None and path["direction"] == "output":
            timed = modelled * derates[side]
        rows.append((port, check, clock or "-", path.get("edge", "-"), own, modelled, timed, note))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True, help="report_checks -format full of the ports")
    parser.add_argument("--load", type=float, required=True, help="the constraints' output load, fF")
    parser.add_argument("--clock-slew", type=float, default=0.0, help="slew at the clock pins, ps")
    parser.add_argument("--input-slew", type=float, default=0.0, help="slew at the inputs, ps")
    parser.add_argument("--early-derate", type=float, required=True, help="the constraints' early cell derate")
    parser.add_argument("--late-derate", type=float, required=True, help="the constraints' late cell derate")
    parser.add_argument("--out", type=Path, help="table of the comparison")
    parser.add_argument("--require", action="append", default=[], metavar="PORT",
                        help="an input whose setup and hold arcs must both be compared; repeat for more")
    args = parser.parse_args()

    try:
        model = Model(read_liberty(args.lib))
        paths = read_paths(args.report)
        rows = compare(model, paths, args.load, args.clock_slew, args.input_slew,
                       {"min": args.early_derate, "max": args.late_derate})
    except CannotRun as error:
        say(f"FAIL {error}")
        return 1
    say(f"read {args.lib}: cell {model.cell}, {len(model.pins)} pins; {len(paths)} queries of {args.report}")
    lines = [f"{'port':<14} {'check':<23} {'clock':<9} {'edge':<5} {'block':>8} {'model':>8} {'derated':>8} "
             f"{'difference':>10}  note"]
    compared = 0
    apart = 0
    for port, check, clock, edge, own, modelled, timed, note in rows:
        figures = [f"{value:8.2f}" if value is not None else f"{'-':>8}" for value in (own, modelled, timed)]
        difference = f"{'-':>10}"
        if own is not None and timed is not None:
            compared += 1
            difference = f"{timed - own:10.2f}"
            if abs(timed - own) > CLOSE_PS:
                apart += 1
                note = "apart"
        lines.append(f"{port:<14} {check:<23} {clock:<9} {edge:<5} {' '.join(figures)} {difference}  {note}".rstrip())
    for line in lines:
        print(line)
    if args.out:
        args.out.write_text("\n".join(lines) + "\n")
        say(f"wrote {args.out}")

    # Check the required inputs
    # A port whose path the block does not time, or whose arc the model lacks, is left out of the
    # comparison above without failing it, so a required one must show a compared row of each check.
    missing = 0
    for port in args.require:
        for check in ("setup", "hold"):
            found = [row for row in rows if row[0] == port and row[1] == check]
            if not found:
                say(f"FAIL required port {port} has no {check} query in {args.report}")
                missing += 1
            elif not any(own is not None and timed is not None for _, _, _, _, own, _, timed, _ in found):
                notes = "; ".join(row[7] for row in found if row[7]) or "not compared"
                say(f"FAIL required port {port} has no compared {check} arc: {notes}")
                missing += 1
            else:
                say(f"required port {port}: {check} arc compared")
    verdict = "FAIL" if apart or missing or not compared else "PASS"
    say(f"{verdict} {compared - apart} of {compared} compared arcs within {CLOSE_PS:g} ps of the block's own paths, "
        f"{apart} apart, {len(rows) - compared} not compared")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
