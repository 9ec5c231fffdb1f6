#!/usr/bin/env python3
# Lane partition budgets table

import argparse
import json
import math
import os
import re
import statistics
import sys
import tomllib

MODES = ("func", "mbist", "shift", "capture")
CORNERS = ("SS", "FF")
FLAT_CORNERS = {"SS": "slow", "FF": "fast"}

# Figures that the plan derives, against which the run is compared
FUNC_OUTSIDE_SHARE = 0.65
TEST_OUTSIDE_PS = 3000.0
INSERTION_TARGET_PS = {"SS": 184.7, "FF": 113.8}
SKEW_BOUND_PS = 30.0


class Fault(Exception):
    pass


def say(text):
    print(f"budget_table: {text}", flush=True)


def need(path):
    if not os.path.isfile(path):
        raise Fault(f"missing report {path}")
    return path


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Fault(f"unparsed number '{text}' in {where}") from None


def ps(value, sign=True):
    text = f"{abs(value):,.1f}"
    if not sign:
        return text if value >= 0 else "-" + text
    return ("+" if value >= 0 else "-") + text


def span(values):
    low, high = min(values), max(values)
    if high - low < 0.05:
        return ps(low, sign=False)
    return f"{ps(low, sign=False)} to {ps(high, sign=False)}"


def glob_regex(pattern):
    # Tcl's get_ports treats brackets literally, so only * and ? are wildcards
    parts = [".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern]
    return re.compile("".join(parts) + r"\Z")


def bus_names(ports):
    buses = {}
    for port in ports:
        match = re.fullmatch(r"(.+)\[(\d+)\]", port)
        base, bit = (match.group(1), int(match.group(2))) if match else (port, None)
        buses.setdefault(base, []).append(bit)
    names = []
    for base in sorted(buses):
        bits = buses[base]
        if bits == [None]:
            names.append(f"``{base}``")
        elif None not in bits and sorted(bits) == list(range(min(bits), max(bits) + 1)):
            names.append(f"``{base}[{max(bits)}:{min(bits)}]``")
        else:
            names.extend(f"``{base}[{bit}]``" for bit in sorted(b for b in bits if b is not None))
    return ", ".join(names)


# Port groups of the lane's constraints
def read_groups(sdc):
    budget_call = re.compile(r"lane_budget\s+\S+\s+\S+\s+(\{\}|\[get_ports\s+(?:\{[^}]*\}|\S+)\])\s+(\{\}|\[get_ports\s+(?:\{[^}]*\}|\S+)\])\s*$")
    groups = []
    label = None
    commented = False
    # Join lines continued by a backslash, numbered by their first line
    joined = []
    with open(need(sdc)) as handle:
        for line_number, line in enumerate(handle, 1):
            text = line.strip()
            if joined and joined[-1][1].endswith("\\"):
                joined[-1] = (joined[-1][0], joined[-1][1][:-1].rstrip() + " " + text)
            else:
                joined.append((line_number, text))
    if joined and joined[-1][1].endswith("\\"):
        raise Fault(f"{sdc} ends in a continued line")
    for line_number, text in joined:
        # Name the group by the first line of the comment above it
        if text.startswith("#"):
            if not commented:
                label = text.lstrip("# ").strip()
            commented = True
            continue
        commented = False
        if not text.startswith("lane_budget "):
            if text:
                label = None
            continue
        match = budget_call.match(text)
        if not match:
            raise Fault(f"unparsed lane_budget call at {sdc}:{line_number}: {text}")
        if not label:
            raise Fault(f"lane_budget call at {sdc}:{line_number} has no comment above it to name its group")
        sides = []
        for argument in match.groups():
            if argument == "{}":
                sides.append([])
            else:
                body = re.fullmatch(r"\[get_ports\s+(?:\{([^}]*)\}|(\S+))\]", argument)
                sides.append((body.group(1) or body.group(2)).split())
        for direction, patterns in zip(("input", "output"), sides):
            if patterns:
                groups.append({"label": label, "direction": direction, "patterns": patterns, "line": line_number})
    if not groups:
        raise Fault(f"no lane_budget call in {sdc}")
    say(f"read {len(groups)} port groups from {sdc}")
    return groups


# One mode at one corner of the lane's sign-off timing
def read_session(path):
    session = {"ports": {}, "max_delay": {}, "min_delay": {}, "slack": [], "sinks": [], "period": None}
    with open(need(path)) as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            where = f"{path}:{line_number}"
            if kind == "clock":
                if len(fields) < 3:
                    raise Fault(f"unparsed clock line at {where}")
                if fields[1] == "clk":
                    session["period"] = number(fields[2], where) * 1000.0
            elif kind == "port":
                if len(fields) < 6 or fields[2] not in ("input", "output", "inout"):
                    raise Fault(f"unparsed port line at {where}")
                session["ports"][fields[1]] = {"direction": fields[2], "constant": fields[4] == "1", "clock": fields[5] == "1"}
            elif kind == "sdc" and len(fields) > 1 and fields[1] in ("set_input_delay", "set_output_delay"):
                side = "-max" if "-max" in fields else "-min" if "-min" in fields else None
                targets = [field for field in fields if field.startswith("ports:")]
                if side is None or len(targets) != 1:
                    raise Fault(f"unparsed {fields[1]} line at {where}")
                key = "max_delay" if side == "-max" else "min_delay"
                session[key][targets[0][len("ports:"):]] = number(fields[2], where) * 1000.0
            elif kind == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
                    raise Fault(f"unparsed slack line at {where}")
                session["slack"].append((fields[1], fields[3] == "1", number(fields[4], where) * 1000.0, fields[5], fields[6]))
            elif kind == "sink":
                if len(fields) != 4:
                    raise Fault(f"unparsed sink line at {where}")
                if fields[1] == "clk":
                    session["sinks"].append(number(fields[3], where) * 1000.0)
    for key, text in (("period", "clock line for clk"), ("ports", "port lines"), ("max_delay", "port budgets"), ("slack", "slack lines"), ("sinks", "clock sinks")):
        if not session[key]:
            raise Fault(f"no {text} in {path}")
    return session


def read_lane(lane_dir, layout=None):
    sessions = {}
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(lane_dir, "timing", mode, corner, "sta.tsv")
            sessions[(mode, corner)] = read_session(path)
            say(f"read {path}")
    report_path = need(os.path.join(lane_dir, "report.json"))
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise Fault(f"unparsed {report_path}: {error}") from None
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            raise Fault(f"no figure {key} in {report_path}")
    if report.get("verdict") not in ("PASS", "OPEN", "FAIL"):
        raise Fault(f"no verdict in {report_path}")
    layouts = [path for path in report.get("inputs", {}) if path.endswith(".def")]
    if layout:
        # A run with a [frozen] table also names its start's DEF
        if layout not in layouts:
            raise Fault(f"{report_path} does not name the DEF {layout}")
        layouts = [layout]
    if len(layouts) != 1:
        raise Fault(f"{report_path} names {len(layouts)} DEF inputs, not one")
    run = {"verdict": report["verdict"], "def": layouts[0], "def_hash": report["inputs"][layouts[0]][:12], "figures": figures}
    drops = {}
    supply = 0.0
    for net in ("VDD", "VSS"):
        path = need(os.path.join(lane_dir, "ir", f"{net}.log"))
        text = open(path).read()
        volts = re.search(r"^Supply voltage\s*:\s*(\S+) V$", text, re.M)
        worst = re.search(r"^Worstcase IR drop\s*:\s*(\S+) V$", text, re.M)
        if not volts or not worst:
            raise Fault(f"no supply voltage or worst drop line in {path}")
        supply = max(supply, number(volts.group(1), path))
        drops[net] = number(worst.group(1), path)
    if supply <= 0:
        raise Fault(f"no supply voltage above 0 in {lane_dir}/ir")
    run["drops"] = drops
    run["supply"] = supply
    return sessions, run


# Flat timing sessions
def read_flat(flat_dir, lane_dir, with_ports):
    flat = {}
    for mode in MODES:
        for corner in CORNERS:
            folder = os.path.join(flat_dir, f"{mode}_{FLAT_CORNERS[corner]}")
            path = need(os.path.join(folder, "figures.txt"))
            figures = {}
            for line_number, line in enumerate(open(path), 1):
                match = re.fullmatch(r"(\w+) (\S+)", line.rstrip("\n"))
                if not match:
                    raise Fault(f"unparsed line at {path}:{line_number}: {line.rstrip()}")
                figures[match.group(1)] = match.group(2)
            for key in ("mode", "corner", "lanes", "setup_wns_ns", "hold_wns_ns"):
                if key not in figures:
                    raise Fault(f"no {key} line in {path}")
            if figures["mode"] != mode or figures["corner"] != FLAT_CORNERS[corner]:
                raise Fault(f"{path} is for {figures['mode']} at {figures['corner']}, not {mode} at {FLAT_CORNERS[corner]}")
            session = {
                "setup": number(figures["setup_wns_ns"], path) * 1000.0,
                "hold": number(figures["hold_wns_ns"], path) * 1000.0,
                "lanes": figures["lanes"],
            }
            log = need(os.path.join(folder, "flat_timing.log"))
            read_lanes = re.findall(r"^flat_timing: read (\S+)/parasitics/\w+\.spef into \d+ lanes$", open(log).read(), re.M)
            if len(read_lanes) != 1:
                raise Fault(f"no line in {log} names the lane folder that the session read")
            if os.path.normpath(read_lanes[0]) != os.path.normpath(lane_dir):
                raise Fault(f"{log} timed the lanes of {read_lanes[0]}, not of {lane_dir}")
            if with_ports:
                session["ports"] = read_lane_ports(os.path.join(folder, "lane_ports.tsv"))
            flat[(mode, corner)] = session
            say(f"read {path}")
    return flat


def read_lane_ports(path):
    ports = {}
    closing = None
    listed = 0
    for line_number, line in enumerate(open(need(path)), 1):
        fields = line.rstrip("\n").split("\t")
        where = f"{path}:{line_number}"
        if fields[0] == "lane_port" and len(fields) == 6:
            listed += 1
            ports.setdefault((fields[2], "listed"), 0)
            for index, side in ((4, "setup"), (5, "hold")):
                if fields[index] != "none":
                    value = number(fields[index], where) * 1000.0
                    key = (fields[2], side)
                    ports[key] = min(ports.get(key, math.inf), value)
        elif fields[0] == "lane_ports" and len(fields) == 2:
            closing = int(number(fields[1], where))
        else:
            raise Fault(f"unparsed line at {where}")
    if closing is None:
        raise Fault(f"{path} has no closing lane_ports count, so it may be cut short")
    if closing != listed:
        raise Fault(f"{path} counts {closing} lane ports and lists {listed}")
    return ports


# Ports of each group
def assign_ports(groups, session, sdc):
    ports = session["ports"]
    taken = {}
    for group in groups:
        members = set()
        for pattern in group["patterns"]:
            regex = glob_regex(pattern)
            matched = {port for port in ports if regex.match(port)}
            if not matched:
                raise Fault(f"group '{group['label']}' ({sdc}:{group['line']}) pattern {pattern} matches no port of the lane")
            wrong = sorted(port for port in matched if ports[port]["direction"] != group["direction"])
            if wrong:
                raise Fault(f"group '{group['label']}' takes {', '.join(wrong)} as {group['direction']}s")
            members |= matched
        for port in members:
            if port in taken:
                raise Fault(f"port {port} is in group '{taken[port]}' and in '{group['label']}'")
            taken[port] = group["label"]
        group["ports"] = sorted(members)
    loose = sorted(port for port in ports if port not in taken)
    for port in loose:
        if not (ports[port]["clock"] or ports[port]["constant"]):
            raise Fault(f"port {port} is in no group and is neither a clock nor held constant")
    return loose


def group_budget(group, session, mode):
    values = set()
    for port in group["ports"]:
        if port not in session["max_delay"]:
            raise Fault(f"port {port} has no maximum external delay in mode {mode}")
        values.add(round(session["max_delay"][port], 3))
    return values


def worst(group, session, side):
    output = group["direction"] == "output"
    members = set(group["ports"])
    found = {}
    for check, at_port, slack, end, start in session["slack"]:
        port = end if output else start
        if check == side and port in members and (at_port or not output):
            found[port] = min(found.get(port, math.inf), slack)
    return (min(found.values()) if found else None), len(found)


def mode_note(modes):
    if set(modes) == set(MODES):
        return "all four modes"
    return " and ".join(modes)


def build(args):
    groups = read_groups(args.sdc)
    for extra in args.extra_sdc:
        groups += read_groups(extra)
    sessions, run = read_lane(args.lane, args.lane_def)
    flat = read_flat(args.flat, args.lane, args.flat_ports)

    loose = None
    for key, session in sessions.items():
        found = assign_ports(groups, session, args.sdc)
        if loose is None:
            loose = found
        elif found != loose:
            raise Fault(f"the lane's ports differ between modes at {key[0]} {key[1]}")

    # Budgets by mode, with modes of equal budgets taken together
    budgets = {}
    for mode in MODES:
        session = sessions[(mode, "SS")]
        budgets[mode] = (round(session["period"], 3), tuple(tuple(sorted(group_budget(group, session, mode))) for group in groups))
        for corner in CORNERS[1:]:
            other = sessions[(mode, corner)]
            if tuple(tuple(sorted(group_budget(group, other, mode))) for group in groups) != budgets[mode][1]:
                raise Fault(f"the budgets of mode {mode} differ between corners")
    classes = []
    for mode in MODES:
        for members in classes:
            if budgets[members[0]] == budgets[mode]:
                members.append(mode)
                break
        else:
            classes.append([mode])

    # Worst slack over the modes, with the modes that reach it
    slack = {}
    seen_short = []
    for group_index, group in enumerate(groups):
        for side in ("max", "min"):
            for corner in CORNERS:
                values = {}
                for mode in MODES:
                    value, seen = worst(group, sessions[(mode, corner)], side)
                    if value is not None:
                        values[mode] = value
                    if seen < len(group["ports"]):
                        seen_short.append((group, side, corner, mode, seen))
                if values:
                    low = min(values.values())
                    slack[(group_index, side, corner)] = (low, [mode for mode in MODES if mode in values and values[mode] - low < 0.05])
                else:
                    slack[(group_index, side, corner)] = None

    # Worst flat slack of each group, where the sessions give it by lane port
    flat_slack = {}
    if args.flat_ports:
        for group_index, group in enumerate(groups):
            for side in ("setup", "hold"):
                for corner in CORNERS:
                    values = {}
                    for mode in MODES:
                        ports = flat[(mode, corner)]["ports"]
                        absent = [port for port in group["ports"] if (port, "listed") not in ports]
                        if absent:
                            raise Fault(f"the lane port report of {mode} at {corner} lists no {', '.join(absent[:4])}")
                        found = [ports[(port, side)] for port in group["ports"] if (port, side) in ports]
                        if found:
                            values[mode] = min(found)
                    if values:
                        low = min(values.values())
                        flat_slack[(group_index, side, corner)] = (low, [mode for mode in MODES if mode in values and values[mode] - low < 0.05])

    return groups, sessions, run, flat, loose, classes, budgets, slack, flat_slack, seen_short


def write(args, result):
    groups, sessions, run, flat, loose, classes, budgets, slack, flat_slack, seen_short = result
    lane_run = f"the lane sign-off run in ``{args.lane}`` (SIGNOFF {run['verdict']}, routed DEF {run['def_hash']})"
    flat_run = f"the flat timing sessions in ``{args.flat}``"
    lines = [
        f".. Generated by scripts/budget_table.py (make budget-table) from {args.lane}, {args.flat}, {args.sdc}{''.join(', ' + extra for extra in args.extra_sdc)} and {args.limits}. Do not edit by hand.",
        "",
        ".. list-table:: Lane port groups, budgets and worst slack (ps)",
        "   :header-rows: 1",
        "",
        "   * - Port group",
        "     - Ports",
    ]
    for members in classes:
        lines.append(f"     - Outside / inside, {' and '.join(members)}")
    lines += [
        "     - Lane sign-off setup, SS / FF",
        "     - Lane sign-off hold, SS / FF",
        "     - Flat timing setup, SS / FF",
        "     - Flat timing hold, SS / FF",
    ]

    # Which modes gave the worst lane slack, said once where every group agrees
    mode_sets = {}
    for (group_index, side, corner), entry in slack.items():
        if entry:
            mode_sets.setdefault(side, set()).add(tuple(entry[1]))
    common = {side: next(iter(sets)) for side, sets in mode_sets.items() if len(sets) == 1}

    def slack_cell(table, group_index, side, common_modes):
        parts = []
        for corner in CORNERS:
            entry = table.get((group_index, side, corner))
            if entry is None:
                parts.append("no path")
                continue
            text = ps(entry[0])
            if common_modes is None or tuple(entry[1]) != common_modes:
                text += f" ({mode_note(entry[1])})"
            parts.append(text)
        return " / ".join(parts)

    flat_common = {}
    for (group_index, side, corner), entry in flat_slack.items():
        flat_common.setdefault(side, set()).add(tuple(entry[1]))
    flat_common = {side: next(iter(sets)) for side, sets in flat_common.items() if len(sets) == 1}

    for group_index, group in enumerate(groups):
        direction = "in" if group["direction"] == "input" else "out"
        lines.append(f"   * - {group['label']}, {direction}")
        lines.append(f"     - {bus_names(group['ports'])} ({len(group['ports'])})")
        for members in classes:
            period = budgets[members[0]][0]
            values = budgets[members[0]][1][group_index]
            outside = span([values[0], values[-1]])
            inside = span([period - values[-1], period - values[0]])
            lines.append(f"     - {outside} / {inside}")
        lines.append(f"     - {slack_cell(slack, group_index, 'max', common.get('max'))}")
        lines.append(f"     - {slack_cell(slack, group_index, 'min', common.get('min'))}")
        if args.flat_ports:
            lines.append(f"     - {slack_cell(flat_slack, group_index, 'setup', flat_common.get('setup'))}")
            lines.append(f"     - {slack_cell(flat_slack, group_index, 'hold', flat_common.get('hold'))}")
        else:
            lines.append("     - not yet measured")
            lines.append("     - not yet measured")
    lines.append("")

    # Notes under the port table
    notes = []
    min_delays = {round(value, 3) for session in sessions.values() for value in session["min_delay"].values()}
    notes.append(
        f"The budgets are the maximum external delays that the lane's constraints set in {lane_run}, counted from the "
        f"mean clock arrival at the lane's registers. The inside share is the period less that delay. Every budgeted "
        f"port has a minimum external delay of {' or '.join(ps(value, sign=False) for value in sorted(min_delays))} ps, "
        f"so hold is checked as if the top's side took no time."
    )
    func_class = next(members for members in classes if "func" in members)
    func_period = budgets[func_class[0]][0]
    func_values = {value for values in budgets[func_class[0]][1] for value in values}
    expected = round(FUNC_OUTSIDE_SHARE * func_period, 1)
    if {round(value, 1) for value in func_values} != {expected}:
        notes.append(f"In {' and '.join(func_class)} the constraints do not give every group {expected:.1f} ps outside, the plan's 65% of the period.")
    test_class = next((members for members in classes if "shift" in members), None)
    if test_class:
        test_values = {value for values in budgets[test_class[0]][1] for value in values}
        if test_values != {TEST_OUTSIDE_PS}:
            applied = span(test_values)
            notes.append(f"In {' and '.join(test_class)} the constraints set {applied} ps outside, where the plan's table of lane port budgets gives {ps(TEST_OUTSIDE_PS, sign=False)} ps.")
    side_words = {"max": "Setup", "min": "hold"}
    phrases = [f"{side_words[side]} is the same in all four modes" if set(modes) == set(MODES) else f"{side_words[side]} is worst in {mode_note(modes)} for every group"
               for side, modes in sorted(common.items())]
    notes.append(f"Lane slack is the worst over the four modes in the same run. {' and '.join(phrases)}." if phrases else "Lane slack is the worst over the four modes in the same run, and each cell names the modes that gave it.")
    input_groups = [group for group in groups if group["direction"] == "input"]
    short_inputs = sorted({group["label"] for group, *_ in seen_short if group["direction"] == "input"})
    coverage = "Every port of every input group starts at least one such path in every mode and corner." if not short_inputs else f"In {', '.join(short_inputs)} some ports start no such path in some mode or corner."
    if input_groups:
        notes.append(
            "An input group's figure is the worst over the endpoints whose worst path starts at one of its ports. "
            f"{coverage} A path from a port to an endpoint whose worst path starts elsewhere is not in the report, "
            "so an input figure can be optimistic. Each output port is an endpoint of its own, so output figures are exact."
        )
    worst_setup = min(flat[(mode, "SS")]["setup"] for mode in MODES)
    worst_hold = min(flat[(mode, "FF")]["hold"] for mode in MODES)
    setup_modes = mode_note([mode for mode in MODES if flat[(mode, "SS")]["setup"] - worst_setup < 0.05])
    hold_modes = mode_note([mode for mode in MODES if flat[(mode, "FF")]["hold"] - worst_hold < 0.05])
    if args.flat_ports:
        notes.append(f"Flat slack is the worst over the eight lanes and the four modes, from the lane port report of {flat_run}.")
    else:
        notes.append(
            f"Flat slack by port group is not yet measured, because {flat_run} report only the worst paths of each path "
            "group, and none of them names a lane pin. For the whole engine they give "
            f"{ps(worst_setup)} ps setup at SS ({setup_modes}) and {ps(worst_hold)} ps hold at FF "
            f"({hold_modes}), which no group's flat slack can be below."
        )
    clocks = [port for port in loose if sessions[("func", "SS")]["ports"][port]["clock"]]
    held = [port for port in loose if port not in clocks]
    if loose:
        text = []
        if clocks:
            text.append(f"{bus_names(clocks)} (the clock)")
        if held:
            text.append(f"{bus_names(held)} (held by case analysis)")
        notes.append(f"Ports with no budget: {' and '.join(text)}.")
    for note in notes:
        lines += [note, ""]

    # Clock, drop and power
    lines += [
        ".. list-table:: Lane clock, supply drop and power",
        "   :header-rows: 1",
        "",
        "   * - Figure",
        "     - Target",
        "     - Measured",
        "     - Run",
    ]
    for corner in CORNERS:
        sinks = sessions[("func", corner)]["sinks"]
        lines += [
            f"   * - Mean clock insertion delay at the registers, {corner}",
            f"     - {INSERTION_TARGET_PS[corner]:.1f} ps, the routed lane at the RTL freeze, to which the top's trunk balances",
            f"     - {statistics.mean(sinks):.1f} ps over {len(sinks):,} registers, {min(sinks):.1f} to {max(sinks):.1f} ps",
            f"     - lane sign-off, func at {corner}",
        ]
    skews = [max(sessions[("func", corner)]["sinks"]) - min(sessions[("func", corner)]["sinks"]) for corner in CORNERS]
    limits = tomllib.load(open(need(args.limits), "rb"))
    drop_share = limits.get("limits", {}).get("ir_drop_pct")
    macro_mw = limits.get("power", {}).get("macro_mw")
    if not isinstance(drop_share, (int, float)) or not isinstance(macro_mw, dict):
        raise Fault(f"no limits.ir_drop_pct or power.macro_mw in {args.limits}")
    macros = {}
    for line in open(need(os.path.join(args.lane, "timing", "func", "SS", "sta.tsv"))):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "cell" and fields[1] in macro_mw:
            macros[fields[1]] = len(fields) - 3
    if set(macros) != set(macro_mw):
        raise Fault(f"the lane's cells do not hold every macro of {args.limits}: found {sorted(macros)}")
    stated = sum(macro_mw[name] * count for name, count in macros.items())
    parts = " + ".join(f"{macro_mw[name]:.1f}" for name in sorted(macros) for _ in range(macros[name]))
    net, drop = max(run["drops"].items(), key=lambda item: item[1])
    lines += [
        "   * - Clock skew at the registers, SS / FF",
        f"     - {SKEW_BOUND_PS:.0f} ps, the bound of the lane's tree",
        f"     - {skews[0]:.1f} / {skews[1]:.1f} ps",
        "     - lane sign-off, func",
        "   * - Static drop, fed at the top's landings",
        f"     - {drop_share:.1f}% of {run['supply']:.2f} V ({drop_share / 100 * run['supply'] * 1000:.1f} mV), the lane's share of 2%",
        f"     - {100 * drop / run['supply']:.2f}% ({drop * 1000:.2f} mV) on {net}, the worse net",
        "     - lane sign-off, ir",
        "   * - Power at TT",
        f"     - {stated:.1f} mW stated for the {sum(macros.values())} macros ({parts} mW), no budget for the rest",
        f"     - {run['figures']['power_mw']:.1f} mW, of which {run['figures']['macro_power_mw']:.1f} mW in the macros",
        "     - lane sign-off, power",
        "",
        f"Every figure of this table comes from {lane_run}.",
    ]

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"wrote {args.out}: {len(groups)} port groups, budgets in {len(classes)} mode classes, flat by group {'read' if args.flat_ports else 'not yet measured'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", default="build/signoff/pli_lane")
    parser.add_argument("--flat", default="build/flat")
    parser.add_argument("--sdc", default="constraints/pli_lane.sdc")
    parser.add_argument("--extra-sdc", action="append", default=[],
                        help="a later release's lane constraints, whose budget calls add groups (repeatable)")
    parser.add_argument("--limits", default="signoff/pli_lane.limits.toml")
    parser.add_argument("--lane-def", help="the lane run's own DEF, where the run names its start's too")
    parser.add_argument("--flat-ports", action="store_true")
    parser.add_argument("--out", default="doc/budgets_table.rst")
    args = parser.parse_args()
    try:
        write(args, build(args))
    except (Fault, OSError, tomllib.TOMLDecodeError) as error:
        print(f"budget_table: FAIL {error}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
