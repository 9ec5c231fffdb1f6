#!/usr/bin/env python3
"""Scan shift simulation through every chain of a netlist."""

import argparse
import fnmatch
import json
import os
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as gates  # noqa: E402

MARGIN_CYCLES = 100
SHIFT_PERIOD_NS = 10.0
SEED = 7
KIT_MODEL_DIR = "platforms/asap7/verilog/stdcell"
KIT_FLAVOURS = ("L", "SL")

# Ports during the shift: every clock runs at the shift clock, and resets are deasserted
CLOCK_PORT = re.compile(r"(.*_)?clk")
HELD_HIGH = re.compile(r"test_mode|scan_en|(.*_)?rst_n")


def say(message):
    print(f"scan_shift: {message}", flush=True)


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def is_inverter(master):
    return master.startswith(("INV", "CKINV"))


def is_scan_flop(master):
    return master.startswith("SDF")


def is_lockup_latch(master):
    return master.startswith(("DLL", "DHL"))


def is_tie(master):
    return master.startswith("TIE")


def leaf(name):
    return name.rsplit("/", 1)[-1]


def describe(ends):
    names = [f"port {pin}" if cell is None else f"{cell.name} {pin}" for cell, pin in ends[:3]]
    return ", ".join(names) + (f" and {len(ends) - 3} more" if len(ends) > 3 else "")


def sort_spares(design, masters, drivers, loads, pattern):
    """Cells named as spares, split into those wired as spares (exempt, by kind) and those that are not.

    A cell is exempt only when its name matches and it stands apart from the design: every input
    comes from a tie cell that is itself named as a spare, or from a constant, and its outputs drive
    nothing but spare inputs. A pattern that also matches a working flop therefore cannot hide it.
    """
    if not pattern:
        return {}, []
    named = {cell.name: cell for cell in design.cells.values() if fnmatch.fnmatchcase(leaf(cell.name), pattern)}
    exempt = {}
    wired = []
    for name in sorted(named):
        cell = named[name]
        connected = dict(gates.pin_bits(cell))
        reason = None
        for pin, view in masters[cell.master]["pins"].items():
            if view["use"] in ("POWER", "GROUND") or reason:
                continue
            net = connected.get(pin)
            if view["direction"] == "INPUT":
                if not net:
                    reason = f"input {pin} is open"
                elif not net.startswith("1'b"):
                    sources = drivers.get(net, [])
                    if not sources or any(source is None or source.name not in named or not is_tie(source.master)
                                          for source, _ in sources):
                        reason = f"input {pin} is on net {net}, driven by {describe(sources) or 'nothing'}"
            elif view["direction"] == "OUTPUT" and net:
                sinks = loads.get(net, [])
                outside = [(sink, sink_pin) for sink, sink_pin in sinks
                           if sink is None or sink.name not in named or not is_tie(cell.master)]
                if outside:
                    reason = f"output {pin} drives {describe(outside)}"
        if reason:
            wired.append((name, reason))
        elif is_tie(cell.master):
            exempt[name] = "ties"
        elif is_scan_flop(cell.master) or cell.master.startswith("DFF"):
            exempt[name] = "flops"
        else:
            exempt[name] = "logic"
    return exempt, wired


def read_listed(path):
    """Cell names of a list of spares in use, one a line with the name first."""
    if not Path(path).is_file():
        raise gates.CannotRun(f"no list of spares in use {path}")
    names = []
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            names.append(line.split()[0])
    if len(set(names)) != len(names):
        raise gates.CannotRun(f"{path} lists a cell twice")
    return set(names)


def sort_listed_spares(design, masters, drivers, loads, pattern, listed, path):
    """Cells named as spares against a list of those in use: exempt spares, unlisted wired ones, working ones
    and the list's faults.

    A gate or flop is wired as a spare while every input is on a net that a tie of its own island drives
    and no output drives anything. A tie is wired as a spare while it drives only such cells of its island.
    """
    named = {cell.name: cell for cell in design.cells.values() if fnmatch.fnmatchcase(leaf(cell.name), pattern)}
    island = {}
    for name in named:
        match = re.fullmatch(r"spare_(i\d+)_.+_\d+", leaf(name))
        if match:
            island[name] = match.group(1)

    def pins_of(cell):
        connected = dict(gates.pin_bits(cell))
        return [(pin, view["direction"], connected.get(pin)) for pin, view in sorted(masters[cell.master]["pins"].items())
                if view["use"] not in ("POWER", "GROUND")]

    # Find the nets of each island's ties
    tie_nets = {}
    for name, cell in named.items():
        if is_tie(cell.master) and name in island:
            for pin, direction, net in pins_of(cell):
                if direction == "OUTPUT" and net:
                    tie_nets[net] = island[name]

    # Judge gates and flops, then ties
    reasons = {}
    for name, cell in named.items():
        if is_tie(cell.master):
            continue
        reason = None if name in island else "its name gives no island"
        for pin, direction, net in pins_of(cell):
            if reason:
                break
            if direction == "INPUT":
                if not net:
                    reason = f"input {pin} is open"
                elif tie_nets.get(net) != island[name]:
                    reason = f"input {pin} is on net {net}, driven by {describe(drivers.get(net, [])) or 'nothing'}"
            elif net and loads.get(net):
                reason = f"output {pin} drives {describe(loads[net])}"
        reasons[name] = reason
    for name, cell in named.items():
        if not is_tie(cell.master):
            continue
        reason = None if name in island else "its name gives no island"
        for pin, direction, net in pins_of(cell):
            if reason or direction != "OUTPUT" or not net:
                continue
            outside = [(sink, sink_pin) for sink, sink_pin in loads.get(net, [])
                       if sink is None or sink.name not in named or is_tie(sink.master)
                       or island.get(sink.name) != island[name] or reasons.get(sink.name)]
            if outside:
                reason = f"output {pin} drives {describe(outside)}"
        reasons[name] = reason

    exempt = {}
    wired = []
    working = []
    faults = []
    for name in sorted(named):
        cell = named[name]
        if name in listed:
            if reasons[name]:
                working.append(name)
            else:
                faults.append(f"{name} is listed in {path} as in use, but it is wired as a spare")
        elif reasons[name]:
            wired.append((name, reasons[name]))
        elif is_tie(cell.master):
            exempt[name] = "ties"
        elif is_scan_flop(cell.master) or cell.master.startswith("DFF"):
            exempt[name] = "flops"
        else:
            exempt[name] = "logic"
    for name in sorted(listed - set(named)):
        where = f"does not match {pattern}" if name in design.cells else "is not in the netlist"
        faults.append(f"{name} is listed in {path} as in use, but it {where}")
    return exempt, wired, working, faults


def spare_summary(exempt, wired, pattern):
    if not pattern:
        return "spares: 0 cells exempt, as no spare pattern is given"
    kinds = {kind: sum(1 for found in exempt.values() if found == kind) for kind in ("flops", "ties", "logic")}
    summary = (f"spares: {len(exempt)} cells match {pattern} and are exempt: "
               f"{kinds['flops']} flops, {kinds['ties']} ties, {kinds['logic']} logic")
    if wired:
        summary += f"; {len(wired)} more match but are not wired as spares"
    return summary


def source_of(net, drivers):
    sources = drivers.get(net, [])
    if not sources:
        return None, None
    if len(sources) > 1:
        raise gates.CannotRun(f"net {net} has {len(sources)} drivers")
    return sources[0]


def trace_chain(drivers, output, blocks):
    """Walk back from a scan output to a scan input through the SI and QN pins.

    Returns the chain's scan input, its flops from input to output and its inversions, or the
    reason why the walk stopped.
    """
    net = output
    flops = []
    inversions = 0
    seen = set()
    while True:
        if net.startswith("1'b"):
            return None, flops, inversions, f"{net} constant"
        cell, pin = source_of(net, drivers)
        if cell is None and pin is None:
            return None, flops, inversions, f"net {net} is undriven"
        if cell is None:
            if re.fullmatch(r"scan_in\[\d+\]", pin):
                flops.reverse()
                return pin, flops, inversions, None
            return None, flops, inversions, f"reaches input port {pin}"
        if cell.name in seen:
            return None, flops, inversions, f"loops at {cell.name}"
        seen.add(cell.name)
        pins = dict(gates.pin_bits(cell))
        if is_buffer(cell.master) or is_inverter(cell.master):
            inversions += is_inverter(cell.master)
            net = pins["A"]
        elif is_scan_flop(cell.master) and pin == "QN":
            flops.append(cell.name)
            inversions += 1
            net = pins.get("SI", "")
            if not net:
                return None, flops, inversions, f"{cell.name} has no SI connection"
        elif is_lockup_latch(cell.master) and pin == "Q":
            # a lockup latch passes the bit within the same cycle, so it adds no flop
            net = pins["D"]
        elif cell.master in blocks and re.fullmatch(r"scan_out\[\d+\]", pin):
            inner = blocks[cell.master]["chains"].get(pin.replace("out", "in"))
            if inner is None:
                return None, flops, inversions, f"block {cell.name}: its {pin} is not on a chain"
            flops += [f"{cell.name}/{flop}" for flop in reversed(inner["flops"])]
            inversions += inner["inversions"]
            net = pins[inner["input"]]
        else:
            return None, flops, inversions, f"driven by {cell.name} ({cell.master}) pin {pin}"


def trace_design(design, drivers, blocks):
    chains = {}
    broken = []
    outputs = design.bits("scan_out") if "scan_out" in design.ports else []
    if not outputs or "scan_in" not in design.ports:
        raise gates.CannotRun(f"{design.module} has no scan_in and scan_out ports")
    for output in sorted(outputs, key=lambda bit: int(re.search(r"\d+", bit).group())):
        start, flops, inversions, reason = trace_chain(drivers, output, blocks)
        if reason:
            broken.append(f"{output}: {reason} after {len(flops)} flops")
            continue
        if start in chains:
            broken.append(f"{output} and {chains[start]['output']} both start at {start}")
            continue
        chains[start] = {"output": output, "flops": flops, "length": len(flops), "inversions": inversions}
    return chains, broken


def chains_of_block(path, masters):
    """The chains of a hardened block, keyed by scan output, for a walk through it."""
    design = gates.read_netlist(path)
    drivers, _ = gates.connect(design, masters)
    chains, broken = trace_design(design, drivers, {})
    if broken:
        raise gates.CannotRun(f"{path}: broken chains: {'; '.join(broken)}")
    return {"chains": {chain["output"].replace("out", "in"): {"input": start, **chain}
                       for start, chain in chains.items()}}


def kit_models(out_dir):
    """LVT and SLVT copies of the kit's RVT cell models, with its primitives once."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise gates.CannotRun("FLOW_HOME is not set")
    sources = sorted(Path(flow_home, KIT_MODEL_DIR).glob("asap7sc7p5t_*_RVT_*.v"))
    sources.append(Path(flow_home, KIT_MODEL_DIR, "empty.v"))
    if len(sources) < 6 or not all(path.is_file() for path in sources):
        raise gates.CannotRun(f"the kit's cell models are missing from {flow_home}/{KIT_MODEL_DIR}")
    out_dir.mkdir(parents=True, exist_ok=True)
    primitives = {}
    bodies = []
    for path in sources:
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        bodies.append(re.sub(r"^primitive\s+\w+.*?^endprimitive", "", text, flags=re.M | re.S))
    header = "// Generated by scripts/scan_shift.py from the kit's RVT models\n"
    written = [out_dir / "kit_primitives.v"]
    written[0].write_text(header + "\n".join(primitives.values()) + "\n")
    for flavour in KIT_FLAVOURS:
        path = out_dir / f"kit_cells_{flavour}.v"
        path.write_text(header + re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", "\n".join(bodies)))
        written.append(path)
    return written


def write_testbench(design, cycles, path):
    """A testbench that holds the shift mode, drives a pattern into every scan input and logs both ends."""
    width = len(design.bits("scan_in"))
    patterns = []
    for index in range(width):
        draw = random.Random(SEED * 1000 + index)
        patterns.append("".join(str(draw.randint(0, 1)) for _ in range(cycles)))

    lines = [
        "// Generated by scripts/scan_shift.py from the netlist's port list",
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        "",
    ]
    connections = []
    clocks = []
    lines.append("  logic shift_clock;")
    for port, direction in sorted(design.ports.items()):
        if direction == "input" and CLOCK_PORT.fullmatch(port):
            clocks.append(port)
            connections.append(f"    .{port}(shift_clock)")
            continue
        bounds = design.ranges.get(port)
        declared = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {declared}{port};")
        connections.append(f"    .{port}({port})")
    if not clocks:
        raise gates.CannotRun(f"{design.module} has no clock input")
    lines += [
        "",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int CHAINS = {width};",
        "  logic [CYCLES-1:0] pattern [CHAINS];",
        "",
        f"  {design.module} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  // load the patterns",
        "  initial begin",
    ]
    for index, bits in enumerate(patterns):
        lines.append(f"    pattern[{index}] = {cycles}'b{bits[::-1]};")
    lines += [
        "  end",
        "",
        f"  // run the shift clock on {', '.join(clocks)}",
        "  initial begin",
        "    shift_clock = 1'b0;",
        f"    forever #{SHIFT_PERIOD_NS / 2:g} shift_clock = ~shift_clock;",
        "  end",
        "",
        "  // hold shift mode, then drive one bit a cycle and log both ends before the next rising edge",
        "  initial begin",
    ]
    for port, direction in sorted(design.ports.items()):
        if direction != "input" or port in clocks or port == "scan_in":
            continue
        value = "'1" if HELD_HIGH.fullmatch(port) else "'0"
        lines.append(f"    {port} = {value};")
    lines += [
        "    scan_in = '0;",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      @(negedge shift_clock);",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        scan_in[chain] = pattern[chain][cycle];",
        "      end",
        '      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);',
        "    end",
        '    $display("SHIFT DONE");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(lines))


def prepare(options):
    masters = gates.read_lefs(gates.kit_lefs() + options.lef)
    blocks = {}
    for entry in options.block:
        master, _, path = entry.partition("=")
        if not path:
            raise gates.CannotRun(f"--block {entry} is not MASTER=NETLIST")
        say(f"tracing the chains of block {master} in {path}")
        blocks[master] = chains_of_block(path, masters)

    say(f"reading {options.netlist}")
    design = gates.read_netlist(options.netlist)
    drivers, loads = gates.connect(design, masters)
    chains, broken = trace_design(design, drivers, blocks)
    for start, chain in sorted(chains.items(), key=lambda item: int(re.search(r"\d+", item[0]).group())):
        say(f"{start} to {chain['output']}: {chain['length']} flops, {chain['inversions']} inversions")

    # Set the spares apart, and those in use among them
    in_use = []
    faults = []
    if options.working:
        if not options.spares:
            raise gates.CannotRun("--working needs --spares")
        exempt, wired, in_use, faults = sort_listed_spares(design, masters, drivers, loads, options.spares,
                                                           read_listed(options.working), options.working)
    else:
        exempt, wired = sort_spares(design, masters, drivers, loads, options.spares)
    spares = spare_summary(exempt, wired, options.spares)
    if options.working:
        spares += f"; {len(in_use)} are in use as listed in {options.working}, and are checked as logic"
    say(spares)

    # Every scan flop of this level but the spares must sit on a chain
    on_chains = {flop for chain in chains.values() for flop in chain["flops"]}
    working = [cell for cell in design.cells.values() if cell.name not in exempt]
    scan_flops = [cell.name for cell in working if is_scan_flop(cell.master)]
    outside = [name for name in scan_flops if name not in on_chains]
    plain = [cell.name for cell in working if cell.master.startswith("DFF")]
    say(f"{len(scan_flops) - len(outside)} of {len(scan_flops)} scan flops of {design.module} lie on traced chains, "
        f"beside {len(plain)} flops without scan")

    options.out.mkdir(parents=True, exist_ok=True)
    record = options.out / "chains.json"
    if record.exists():
        record.unlink()
    misses = [f"chain not stitched or broken: {reason}" for reason in broken]
    misses += [f"{name} matches {options.spares} but is not a spare: {reason}" for name, reason in wired]
    misses += faults
    if outside:
        listed = ", ".join(sorted(outside)[:5]) + (", ..." if len(outside) > 5 else "")
        misses.append(f"{len(outside)} scan flops lie on no chain: {listed}")
    misses += [f"{chain['output']} is fed from {start}: the chains are crossed"
               for start, chain in chains.items() if start.replace("in", "out") != chain["output"]]
    for miss in misses:
        say(f"netlist: {miss}")
    if not chains:
        say("FAIL: no chain could be traced, so no shift is simulated")
        return 1

    # Write the models, the testbench and what the simulation must show
    # The traced chains are simulated even where others are broken, and the verdict repeats the
    # netlist's misses, so a partly stitched level still fails.
    cycles = max(chain["length"] for chain in chains.values()) + MARGIN_CYCLES
    models = kit_models(options.models)
    write_testbench(design, cycles, options.out / "scan_shift_tb.sv")
    summary = {start: {key: chain[key] for key in ("output", "length", "inversions")} for start, chain in chains.items()}
    record.write_text(json.dumps({"module": design.module, "cycles": cycles, "width": len(design.bits("scan_in")),
                                  "chains": summary, "spares": spares, "netlist_misses": misses}, indent=1))
    say(f"wrote {options.out / 'scan_shift_tb.sv'} for {cycles} cycles and {len(models)} model files")
    return 0


def read_shift_log(path, width):
    """Scan inputs and outputs by cycle, as integers of bits and of unknown bits."""
    if not path.is_file():
        raise gates.CannotRun(f"no simulation log {path}")
    ins = [0] * width
    outs = [0] * width
    unknown = [0] * width
    cycles = 0
    done = False
    for line in path.read_text(errors="replace").splitlines():
        if line.strip() == "SHIFT DONE":
            done = True
            continue
        match = re.match(r"SHIFT (\d+) ([01xzXZ]+) ([01xzXZ]+)$", line.strip())
        if not match:
            continue
        cycle = int(match.group(1))
        if cycle != cycles or len(match.group(2)) != width or len(match.group(3)) != width:
            raise gates.CannotRun(f"{path}: unparsed shift line: {line.strip()}")
        for chain in range(width):
            bit_in = match.group(2)[width - 1 - chain]
            bit_out = match.group(3)[width - 1 - chain].lower()
            if bit_in not in "01":
                raise gates.CannotRun(f"{path}: the testbench drove {bit_in} into scan_in[{chain}]")
            ins[chain] |= int(bit_in) << cycle
            if bit_out in "01":
                outs[chain] |= int(bit_out) << cycle
            else:
                unknown[chain] |= 1 << cycle
        cycles += 1
    if not done:
        raise gates.CannotRun(f"{path} does not end with SHIFT DONE: the simulation stopped early")
    return ins, outs, unknown, cycles


def follows(stream_in, stream_out, unknown, delay, cycles):
    """Whether an output repeats an input after a delay, and with which polarity."""
    window = ((1 << cycles) - 1) >> delay << delay
    if unknown & window:
        return None
    difference = (stream_out ^ (stream_in << delay)) & window
    if difference == 0:
        return 0
    if difference == window:
        return 1
    return None


def verdict(options):
    record = options.out / "chains.json"
    if not record.is_file():
        raise gates.CannotRun(f"no {record}: the preparation did not finish")
    expected = json.loads(record.read_text())
    width = expected["width"]
    ins, outs, unknown, cycles = read_shift_log(options.log, width)
    if cycles != expected["cycles"]:
        raise gates.CannotRun(f"{options.log} holds {cycles} cycles, {expected['cycles']} expected")
    say(f"{expected['module']}: {cycles} shift cycles read from {options.log}")
    if "spares" not in expected:
        raise gates.CannotRun(f"{record} holds no count of spares: run the preparation again")
    say(expected["spares"])

    misses = list(expected["netlist_misses"])
    for start, chain in sorted(expected["chains"].items(), key=lambda item: int(re.search(r"\d+", item[0]).group())):
        index = int(re.search(r"\d+", chain["output"]).group())
        found = []
        for source in range(width):
            for delay in range(1, cycles - MARGIN_CYCLES // 2 + 1):
                polarity = follows(ins[source], outs[index], unknown[index], delay, cycles)
                if polarity is not None:
                    found.append((source, delay, polarity))
                    break
        own = index
        parity = chain["inversions"] % 2
        if not found:
            misses.append(f"{chain['output']} repeats no scan input: broken chain")
            say(f"{start} to {chain['output']}: no measured length, netlist gives {chain['length']}")
            continue
        source, delay, polarity = found[0]
        say(f"{start} to {chain['output']}: measured {delay} flops, {'inverted' if polarity else 'true'}; "
            f"netlist gives {chain['length']}, {'inverted' if parity else 'true'}")
        if source != own:
            misses.append(f"{chain['output']} repeats scan_in[{source}], not scan_in[{own}]: chains crossed")
        elif delay != chain["length"]:
            misses.append(f"{chain['output']} is {delay} cycles behind {start}, the netlist gives {chain['length']}")
        elif polarity != parity:
            misses.append(f"{chain['output']} has the wrong polarity for {chain['inversions']} inversions")

    for miss in misses:
        say(f"FAIL {miss}")
    if misses:
        say(f"FAIL: {len(misses)} miss{'es' if len(misses) != 1 else ''}")
        return 1
    say(f"PASS: {len(expected['chains'])} chains shift with their traced lengths and polarities")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=("prepare", "verdict"))
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--models", type=Path)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=NETLIST")
    parser.add_argument("--log", type=Path)
    parser.add_argument("--spares", metavar="GLOB", help="leaf instance names of spare cells, which need no chain")
    parser.add_argument("--working", metavar="FILE", help="list of spares in use, which are checked as logic")
    options = parser.parse_args()
    try:
        if options.step == "prepare":
            if not options.netlist or not options.models:
                raise gates.CannotRun("prepare needs --netlist and --models")
            return prepare(options)
        if not options.log:
            raise gates.CannotRun("verdict needs --log")
        return verdict(options)
    except gates.CannotRun as error:
        say(f"cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
