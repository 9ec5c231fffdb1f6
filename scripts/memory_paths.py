#!/usr/bin/env python3
"""Memory path check of a placed partition."""

import argparse
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as gates  # noqa: E402

# Distances run from the centre of the read pin's shape to the centre of the register, in x plus y.
# Buffers and inverters from repair are followed and counted, but are no mux level.
# A cell right behind the read pin whose other data input is its register's own output is that
# register's load enable (the hold mux of a kit without enable flops), not logic on the read path.
CAPTURE_DISTANCE_UM = 15.0
MUX_LEVELS = 1

# Follow read data through at most this many logic cells to find its register
CELLS_BETWEEN_LISTED = 3


def say(message):
    print(f"memory_paths: {message}", flush=True)


def is_buffer(master):
    return master.startswith(("BUF", "INV", "HB", "CKINV"))


def is_clock_gate(master):
    return master.startswith("ICG")


def is_flop(master):
    return master.startswith(("SDF", "DFF"))


def outputs(cell, masters):
    view = masters[cell.master]["pins"]
    return [(pin, bit) for pin, bit in gates.pin_bits(cell) if view[pin]["direction"] == "OUTPUT"]


def inputs(cell, masters):
    view = masters[cell.master]["pins"]
    return [(pin, bit) for pin, bit in gates.pin_bits(cell) if view[pin]["direction"] != "OUTPUT"]


def select_nets(port, loads, masters):
    """Nets that carry the BIST select: the port, its buffers and its port registers."""
    selects = {port}
    front = [port]
    while front:
        net = front.pop()
        for cell, pin in loads.get(net, []):
            if cell is None:
                continue
            if is_buffer(cell.master) or (is_flop(cell.master) and pin == "D"):
                for _, bit in outputs(cell, masters):
                    if bit not in selects:
                        selects.add(bit)
                        front.append(bit)
    return selects


def bist_region(selects, loads, masters):
    """Nets that logic derives from the select, without crossing a register."""
    region = set(selects)
    front = list(selects)
    while front:
        net = front.pop()
        for cell, pin in loads.get(net, []):
            if cell is None or is_flop(cell.master) or cell.master not in masters:
                continue
            if masters[cell.master]["class"].startswith("BLOCK"):
                continue
            for _, bit in outputs(cell, masters):
                if bit not in region:
                    region.add(bit)
                    front.append(bit)
    return region


def mux_levels(net, selects, region, drivers, masters, memo, visiting=None):
    """Most logic cells between a net and logic that does not depend on the select.

    Returns None where no path reaches such logic (a net decoded from the select alone), and the
    buffers and inverters met on the way.
    """
    if net not in region:
        return 0, frozenset()
    if net in selects:
        return None, frozenset()
    if net in memo:
        return memo[net]
    visiting = visiting if visiting is not None else set()
    if net in visiting:
        raise gates.CannotRun(f"combinational loop through {net}")
    visiting.add(net)
    sources = drivers.get(net, [])
    if len(sources) != 1 or sources[0][0] is None:
        raise gates.CannotRun(f"net {net} has {len(sources)} drivers inside the BIST logic")
    cell = sources[0][0]
    best = None
    buffers = {cell.name} if is_buffer(cell.master) else set()
    for _, bit in inputs(cell, masters):
        if bit.startswith("1'b"):
            continue
        levels, met = mux_levels(bit, selects, region, drivers, masters, memo, visiting)
        if levels is not None and (best is None or levels > best):
            best = levels
        buffers |= met
    # A clock gate in front of a macro clock pin passes the macro's own selected enable, so it is
    # no mux level of its own.
    if best is not None and not is_buffer(cell.master) and not is_clock_gate(cell.master):
        best += 1
    visiting.discard(net)
    memo[net] = (best, frozenset(buffers))
    return memo[net]


def source_cell(net, drivers, masters):
    """The cell that drives a net, looking through buffers and inverters."""
    while True:
        found = drivers.get(net, [])
        if len(found) != 1 or found[0][0] is None:
            return None
        cell = found[0][0]
        if not is_buffer(cell.master):
            return cell
        net = inputs(cell, masters)[0][1]


def held_registers(cell, loads, drivers, masters, region):
    """Registers for which a cell on read data is only the load enable, or an empty set.

    Such a cell drives nothing but D pins of registers, through buffers and inverters, and each of
    those registers feeds its own output back into the cell. A select that depends on the BIST
    select makes it BIST logic.
    """
    flops = set()
    front = [bit for _, bit in outputs(cell, masters)]
    seen = set(front)
    while front:
        net = front.pop()
        for load, pin in loads.get(net, []):
            if load is not None and is_flop(load.master) and pin == "D":
                flops.add(load.name)
            elif load is not None and is_buffer(load.master):
                for _, bit in outputs(load, masters):
                    if bit not in seen:
                        seen.add(bit)
                        front.append(bit)
            else:
                return set()
    fed_back = set()
    for _, bit in inputs(cell, masters):
        if bit.startswith("1'b"):
            continue
        if bit in region:
            return set()
        source = source_cell(bit, drivers, masters)
        if source is not None and source.name in flops:
            fed_back.add(source.name)
    return flops if flops and fed_back == flops else set()


def read_sinks(net, loads, drivers, masters, region, limit=CELLS_BETWEEN_LISTED):
    """Registers that a read bit reaches, the logic cells on the way, the registers' own load
    enables and the buffers passed."""
    flops = set()
    between = set()
    enables = set()
    buffers = set()
    others = []
    front = [(net, 0)]
    seen = {net}
    while front:
        current, depth = front.pop()
        for cell, pin in loads.get(current, []):
            if cell is None:
                others.append(f"port {pin}")
            elif is_flop(cell.master) and pin == "D":
                flops.add(cell.name)
            elif is_flop(cell.master):
                others.append(f"{cell.name}/{pin}")
            elif depth == 0 and not is_buffer(cell.master) and \
                    (held := held_registers(cell, loads, drivers, masters, region)):
                enables.add(f"{cell.name} ({cell.master})")
                flops |= held
            elif is_buffer(cell.master) or depth < limit:
                if is_buffer(cell.master):
                    buffers.add(cell.name)
                else:
                    between.add(f"{cell.name} ({cell.master})")
                for _, bit in outputs(cell, masters):
                    if bit not in seen:
                        seen.add(bit)
                        front.append((bit, depth + (0 if is_buffer(cell.master) else 1)))
            else:
                others.append(f"{cell.name} ({cell.master}) and beyond")
    return flops, between, enables, buffers, others


def cell_centre(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["at"][0] + width / 2, component["at"][1] + height / 2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--select", default="mbist_en")
    parser.add_argument("--macros", type=int, required=True, help="macros that the partition holds")
    parser.add_argument("--verbose", action="store_true")
    options = parser.parse_args()

    try:
        say(f"reading {options.netlist}")
        design = gates.read_netlist(options.netlist)
        masters = gates.read_lefs(gates.kit_lefs())
        drivers, loads = gates.connect(design, masters)
        say(f"reading {options.def_file}")
        components = gates.read_def_components(options.def_file)
        if options.select not in design.ports:
            raise gates.CannotRun(f"{design.module} has no port {options.select}")
        macros = sorted((cell for cell in design.cells.values()
                         if masters[cell.master]["class"].startswith("BLOCK")), key=lambda cell: cell.name)
        if len(macros) != options.macros:
            raise gates.CannotRun(f"{len(macros)} macros in {design.module}, {options.macros} expected")

        # Find the BIST select and the logic behind it
        selects = select_nets(options.select, loads, masters)
        region = bist_region(selects, loads, masters)
        say(f"{options.select} reaches {len(selects)} select nets and {len(region) - len(selects)} nets of logic")

        misses = []
        rows = []
        memo = {}
        for macro in macros:
            component = components.get(macro.name)
            if component is None or component["at"] is None:
                raise gates.CannotRun(f"{macro.name} is not placed in {options.def_file}")
            view = masters[macro.master]
            reads = 0
            unused = 0
            worst = (0.0, "")
            between_all = set()
            enables_all = set()
            read_buffers = set()
            for pin, net in gates.pin_bits(macro):
                if view["pins"][pin]["direction"] != "OUTPUT":
                    continue
                reads += 1
                flops, between, enables, buffers, others = read_sinks(net, loads, drivers, masters, region)
                if not flops and not between and not enables and not others:
                    unused += 1
                    continue
                read_buffers |= buffers
                between_all |= between
                enables_all |= enables
                if others:
                    misses.append(f"{macro.name}/{pin} reaches more than registers: {', '.join(others[:3])}")
                if not flops:
                    misses.append(f"{macro.name}/{pin} reaches no register within {CELLS_BETWEEN_LISTED} cells")
                pin_at = gates.placed_point(component, view["size"], view["pins"][pin]["at"])
                for flop in flops:
                    placed = components.get(flop)
                    if placed is None or placed["at"] is None:
                        raise gates.CannotRun(f"{flop} is not placed in {options.def_file}")
                    centre = cell_centre(placed, masters)
                    distance = abs(centre[0] - pin_at[0]) + abs(centre[1] - pin_at[1])
                    if distance > worst[0]:
                        worst = (distance, f"{pin} to {flop}")
            if between_all:
                misses.append(f"{macro.name}: {len(between_all)} cells stand between the read pins and their "
                              f"registers, for example {sorted(between_all)[0]}")
            if worst[0] > CAPTURE_DISTANCE_UM:
                misses.append(f"{macro.name}: capture register {worst[0]:.2f} um from its read pin ({worst[1]}), "
                              f"over {CAPTURE_DISTANCE_UM:g} um")
            if read_buffers:
                say(f"{macro.name}: {len(read_buffers)} buffers or inverters on read data, followed to the registers")
            if enables_all:
                say(f"{macro.name}: {len(enables_all)} cells on read data are their registers' load enables, "
                    f"for example {sorted(enables_all)[0]}")

            # Trace every input pin back to logic that does not depend on the select
            levels_seen = Counter()
            input_buffers = set()
            last_cells = Counter()
            worst_input = (0, "")
            for pin, net in gates.pin_bits(macro):
                if view["pins"][pin]["direction"] != "INPUT":
                    continue
                source = drivers.get(net, [(None, None)])[0][0]
                if net.startswith("1'b") or (source is not None and source.master.startswith("TIE")):
                    levels_seen["tied"] += 1
                    continue
                levels, buffers = mux_levels(net, selects, region, drivers, masters, memo)
                input_buffers |= buffers
                if levels is None:
                    misses.append(f"{macro.name}/{pin} is decoded from {options.select} alone")
                    continue
                levels_seen[levels] += 1
                if levels > worst_input[0]:
                    worst_input = (levels, pin)
                if levels > 0:
                    driver = drivers[net][0][0]
                    while driver is not None and is_buffer(driver.master):
                        driver = drivers[inputs(driver, masters)[0][1]][0][0]
                    if driver is not None:
                        last_cells[driver.master.split("_ASAP7")[0]] += 1
                if options.verbose:
                    say(f"  {macro.name}/{pin}: {levels} levels, {len(buffers)} buffers or inverters")
            over = sum(count for levels, count in levels_seen.items() if levels != "tied" and levels > MUX_LEVELS)
            if over:
                misses.append(f"{macro.name}: {over} input pins see more than {MUX_LEVELS} BIST mux level, "
                              f"worst {worst_input[0]} at {worst_input[1]}")
            spread = ", ".join(f"{levels}: {levels_seen[levels]}" for levels in
                               sorted((key for key in levels_seen if key != "tied"), key=int))
            say(f"{macro.name}: input pins by BIST levels ({spread}), tied {levels_seen['tied']}")
            if last_cells:
                say(f"{macro.name}: cells next to the input pins: "
                    + ", ".join(f"{name} {count}" for name, count in last_cells.most_common(6)))
            rows.append((macro.name, macro.master, reads - unused, unused, len(between_all), len(enables_all),
                         worst[0], worst_input[0], len(input_buffers)))

    except gates.CannotRun as error:
        say(f"cannot run: {error}")
        return 2

    say("macro                  master               read  unused  between  enables  worst um  levels  "
        "buffers and inverters")
    for name, master, reads, unused, between, enables, distance, levels, buffers in rows:
        say(f"{name:22} {master:20} {reads:4}  {unused:6}  {between:7}  {enables:7}  {distance:8.2f}  {levels:6}  "
            f"{buffers:7}")
    for miss in misses:
        say(f"FAIL {miss}")
    if misses:
        say(f"FAIL: {len(misses)} miss{'es' if len(misses) != 1 else ''}")
        return 1
    say(f"PASS: read data captured within {CAPTURE_DISTANCE_UM:g} um with no cell between but the load enables, "
        f"at most {MUX_LEVELS} BIST mux level on the inputs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
