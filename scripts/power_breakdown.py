#!/usr/bin/env python3
"""Lane power breakdown"""

import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

CLOCK_HZ = 1.0 / 0.8888e-9
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
GATE = re.compile(r"^ICG")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ENERGY = re.compile(r"values \(\"([0-9.eE+-]+), ([0-9.eE+-]+)\"\)")

# Macro clock pins and the enables that tell an access
MACRO_PINS = {
    "fakeram_256x64": {"clk": ["ce_in", "we_in"]},
    "fakeregfile_128x64": {"wclk": ["wen_in"], "rclk": ["ren_in"]},
    "case_ram": {"clk": ["ce_in"]},
}

# Units by the leading name of a register
UNITS = [
    ("u_walker.", "skip search (u_walker)"),
    ("u_decoder.", "decoder (u_decoder)"),
    ("u_head.", "head compare (u_head)"),
    ("u_fill.", "fill (u_fill)"),
    ("u_bist.", "BIST collar (u_bist and its port registers)"),
    ("bist_", "BIST collar (u_bist and its port registers)"),
    ("u_skip_table.", "SRAM wrappers (capture and read flags)"),
    ("u_buf_lo.", "SRAM wrappers (capture and read flags)"),
    ("u_buf_hi.", "SRAM wrappers (capture and read flags)"),
]


def fail(message):
    print(f"power_breakdown: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_activity(path):
    activity = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                fail(f"unparsed activity line in {path}: {line.strip()[:120]}")
            name = match.group(1).replace("\\", "")
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no activity in {path}")
    return activity


def read_instances(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in {path}: {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unparsed line in {path}: {line.strip()[:120]}")
            try:
                values = [float(value) * 1e3 for value in fields[2:]]
            except ValueError:
                fail(f"unparsed figure in {path}: {line.strip()[:120]}")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        fail(f"no instances in {path}")
    return rows


def clock_pin_energy(lib_path):
    """Energy of one clock-pin edge in pJ, from the macro's Liberty"""
    text = Path(lib_path).read_text()
    cell = re.search(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    if not cell:
        fail(f"no cell in {lib_path}")
    energies = {}
    for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        body = text[pin.end():pin.end() + 1500]
        if "clock : true" not in body.replace("  ", " ") and "clock:true" not in body.replace(" ", ""):
            continue
        values = ENERGY.findall(body)
        if len(values) < 2:
            fail(f"no internal power on clock pin {pin.group(1)} of {lib_path}")
        energies[pin.group(1)] = (float(values[0][0]) + float(values[1][0])) / 2
    if not energies:
        fail(f"no clock pin in {lib_path}")
    return cell.group(1), energies


def register_name(instance):
    return re.sub(r"\[\d+\]", "", instance.split("$")[0])


def unit_of(instance, cell):
    if cell in MACRO_PINS:
        return "macros"
    if instance.startswith("spare_"):
        return "spare islands"
    if FLOP.match(cell) or GATE.match(cell):
        for prefix, unit in UNITS:
            if instance.startswith(prefix):
                return unit
        return "lane port registers"
    if instance.startswith("clkbuf_") or instance.startswith("clkload"):
        return "clock tree buffers"
    if instance.startswith("hold"):
        return "hold buffers"
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "fill and taps"
    return "logic and repair buffers (flat netlist)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="a sign-off run's folder (report.json, power/, activity/)")
    parser.add_argument("--name", required=True, help="the run's name in the tables")
    parser.add_argument("--stated", default="fakeram_256x64=4.0,fakeregfile_128x64=3.0,case_ram=4.0",
                        help="each macro's stated power in mW, which sign-off adds")
    parser.add_argument("--groups", type=int, default=25, help="register groups listed")
    parser.add_argument("--json", help="write the figures here too")
    args = parser.parse_args()

    run = Path(args.run)
    print(f"power_breakdown: reading {run}", file=sys.stderr)
    report = json.loads((run / "report.json").read_text())
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw", "workload_ns"):
        if key not in figures:
            fail(f"figure {key} missing from {run}/report.json")
    rows = read_instances(run / "power" / "instances.tsv")
    activity = read_activity(run / "activity" / "activity.tcl")
    energies = {}
    for lib in sorted((run / "power").glob("macro*.lib")):
        cell, pins = clock_pin_energy(lib)
        energies[cell] = pins
    stated = {}
    for item in args.stated.split(","):
        cell, value = item.split("=")
        stated[cell] = float(value)

    # Sum by part
    parts = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    groups = defaultdict(lambda: [0, 0.0, 0.0, ""])
    macros = []
    for instance, cell, internal, switching, leakage, total in rows:
        unit = unit_of(instance, cell)
        part = parts[unit]
        part[0] += 1
        part[1] += internal
        part[2] += switching
        part[3] += leakage
        part[4] += total
        if cell in MACRO_PINS:
            macros.append((instance, cell, internal, switching, leakage, total))
        if FLOP.match(cell) and not instance.startswith("spare_"):
            group = groups[register_name(instance)]
            group[0] += 1
            group[1] += total
            toggles = None
            for pin in ("QN", "Q"):
                key = f"{instance}.{pin}"
                if key in activity:
                    toggles = activity[key][0] / CLOCK_HZ
                    break
            if toggles is None:
                fail(f"no activity on the output of {instance}")
            group[2] += toggles
            group[3] = unit

    # Split each macro into stated power, clock pins, other pins and leakage
    macro_rows = []
    for instance, cell, internal, switching, leakage, total in sorted(macros):
        if cell not in MACRO_PINS or cell not in energies:
            fail(f"macro {instance} ({cell}) has no clock pins known")
        if cell not in stated:
            fail(f"macro {cell} has no stated power")
        clock_mw = 0.0
        pins = []
        for pin, enables in MACRO_PINS[cell].items():
            key = f"{instance}.{pin}"
            if key not in activity:
                fail(f"no activity on {key}")
            edges = activity[key][0]
            pin_mw = energies[cell][pin] * 1e-12 * edges * 1e3
            clock_mw += pin_mw
            duties = []
            for enable in enables:
                enable_key = f"{instance}.{enable}"
                if enable_key not in activity:
                    fail(f"no activity on {enable_key}")
                duties.append((enable, activity[enable_key][1]))
            pins.append((pin, edges / CLOCK_HZ / 2, pin_mw, duties))
        macro_rows.append((instance, cell, stated[cell], clock_mw, internal - clock_mw, switching, leakage, pins))

    # Hold the table to the run's own figure
    table_mw = sum(part[4] for part in parts.values())
    stated_mw = sum(row[2] for row in macro_rows)
    if not math.isclose(table_mw + stated_mw, figures["power_mw"], abs_tol=0.01):
        fail(f"the parts sum to {table_mw + stated_mw:.3f} mW, the run gives {figures['power_mw']:.3f} mW")
    print(f"power_breakdown: {len(rows)} instances, {table_mw:.3f} mW in cells and macros, "
          f"{stated_mw:.1f} mW stated, {figures['power_mw']:.3f} mW in all", file=sys.stderr)

    # Write the tables
    out = []
    title = f"Power of {args.name}"
    out += [title, "=" * len(title), ""]
    out.append(f"Run folder ``{run}``, {figures['workload_ns']:.0f} ns of activity, "
               f"``power_mw`` {figures['power_mw']:.2f} mW. Written by ``scripts/power_breakdown.py``.")
    out.append("")
    out += ["By part", "-------", ""]
    out += [".. list-table::", "   :header-rows: 1", ""]
    out.append("   * - Part\n     - Cells\n     - Internal (mW)\n     - Switching (mW)\n     - Leakage (mW)\n     - Total (mW)")
    for instance, cell, stated_value, clock_mw, other_mw, switching, leakage, pins in macro_rows:
        out.append(f"   * - {instance} ({cell}): stated\n     - \n     - \n     - \n     - \n     - {stated_value:.3f}")
        out.append(f"   * - {instance}: clock pins\n     - 1\n     - {clock_mw:.3f}\n     - \n     - \n     - {clock_mw:.3f}")
        out.append(f"   * - {instance}: other pins and leakage\n     - \n     - {other_mw:.3f}\n     - {switching:.3f}\n"
                   f"     - {leakage:.3f}\n     - {other_mw + switching + leakage:.3f}")
    for unit, part in sorted(parts.items(), key=lambda item: -item[1][4]):
        if unit == "macros":
            continue
        out.append(f"   * - {unit}\n     - {part[0]}\n     - {part[1]:.3f}\n     - {part[2]:.3f}\n     - {part[3]:.3f}\n"
                   f"     - {part[4]:.3f}")
    out.append(f"   * - Total\n     - {len(rows)}\n     - \n     - \n     - \n     - {table_mw + stated_mw:.3f}")
    out.append("")
    out += ["Macro clock pins", "----------------", ""]
    out += [".. list-table::", "   :header-rows: 1", ""]
    out.append("   * - Pin\n     - Edges per cycle\n     - Clock-pin power (mW)\n     - Enable duty")
    for instance, cell, stated_value, clock_mw, other_mw, switching, leakage, pins in macro_rows:
        for pin, per_cycle, pin_mw, duties in pins:
            duty_text = ", ".join(f"{enable} {duty:.3f}" for enable, duty in duties)
            out.append(f"   * - {instance}.{pin}\n     - {per_cycle:.3f}\n     - {pin_mw:.3f}\n     - {duty_text}")
    out.append("")
    out += ["Register groups", "---------------", ""]
    out.append(f"The {args.groups} groups of most power. Output toggles are per cycle and per flop.")
    out.append("")
    out += [".. list-table::", "   :header-rows: 1", ""]
    out.append("   * - Register\n     - Flops\n     - Power (mW)\n     - Output toggles")
    flops = sum(group[0] for group in groups.values())
    ranked = sorted(groups.items(), key=lambda item: -item[1][1])
    for name, group in ranked[:args.groups]:
        out.append(f"   * - {name}\n     - {group[0]}\n     - {group[1]:.3f}\n     - {group[2] / group[0]:.4f}")
    rest = ranked[args.groups:]
    out.append(f"   * - {len(rest)} other groups\n     - {sum(g[0] for _, g in rest)}\n"
               f"     - {sum(g[1] for _, g in rest):.3f}\n     - ")
    out.append(f"   * - All flops\n     - {flops}\n     - {sum(g[1] for g in groups.values()):.3f}\n     - ")
    out.append("")
    print("\n".join(out))

    if args.json:
        Path(args.json).write_text(json.dumps({
            "run": str(run), "power_mw": figures["power_mw"], "stated_mw": stated_mw,
            "parts": {unit: part[4] for unit, part in parts.items()},
            "macros": {row[0]: {"clock_mw": row[3], "pins": {pin[0]: {"edges": pin[1], "duties": dict(pin[3])}
                                                             for pin in row[7]}} for row in macro_rows},
            "groups": {name: {"flops": group[0], "mw": group[1], "toggles": group[2] / group[0]}
                       for name, group in groups.items()},
        }, indent=1))


if __name__ == "__main__":
    main()
