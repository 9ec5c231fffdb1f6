# Lane supply feeds from the top's landings

import argparse
import re
import sys

BEGIN = "# Begin of the generated sources"
END = "# End of the generated sources"


def fail(message):
    print(f"lane_sources: FAIL {message}")
    sys.exit(1)


def lane_size(path):
    text = open(path).read()
    match = re.search(r"MACRO pli_lane\b.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S)
    if not match:
        fail(f"{path} has no SIZE for pli_lane")
    return float(match.group(1)), float(match.group(2))


# The top drops from M8 to each lane strap through via stacks whose lowest via is VIA56. Those over
# one upright lane, taken from its origin, are the points where every lane is fed.
def landings(path, instance, width, height):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{path} has no UNITS line")
    units = int(units.group(1))

    # Find the lane's origin
    pattern = r"- " + re.escape(instance) + r" pli_lane \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;"
    match = re.search(pattern, text)
    if not match:
        fail(f"{path} places no pli_lane named {instance}")
    x0, y0, orientation = int(match.group(1)), int(match.group(2)), match.group(3)
    if orientation != "N":
        fail(f"{instance} is {orientation}; take an upright lane")
    x1, y1 = x0 + round(width * units), y0 + round(height * units)

    # Collect the VIA56 stacks of each supply net inside it
    section = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if not section:
        fail(f"{path} has no SPECIALNETS section")
    points = {}
    net = None
    for line in section.group(1).splitlines():
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
            continue
        via = re.search(r"\( (-?\d+) (-?\d+) \) (VIA56\w*)", line)
        if via and net in ("VDD", "VSS"):
            x, y = int(via.group(1)), int(via.group(2))
            if x0 <= x <= x1 and y0 <= y <= y1:
                points.setdefault(net, set()).add(((x - x0) / units, (y - y0) / units))
    for name in ("VDD", "VSS"):
        if not points.get(name):
            fail(f"no VIA56 landing of {name} inside {instance}")
    return points


def block(points):
    lines = [BEGIN, "# Written by scripts/lane_sources.py from the top's layout; do not edit by hand."]
    for net in ("VDD", "VSS"):
        entries = [f'["M5", {x:.3f}, {y:.3f}]' for x, y in sorted(points[net])]
        rows = [", ".join(entries[index:index + 8]) for index in range(0, len(entries), 8)]
        lines.append(f"sources.{net} = [")
        lines.append(",\n".join("  " + row for row in rows))
        lines.append("]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--toml", required=True)
    parser.add_argument("--instance", default=r"g_lane\[0\].g_built.u_lane", help="as the DEF writes it")
    args = parser.parse_args()

    width, height = lane_size(args.lane_lef)
    points = landings(args.top_def, args.instance, width, height)
    for net in ("VDD", "VSS"):
        xs = sorted({x for x, _ in points[net]})
        ys = sorted({y for _, y in points[net]})
        print(f"lane_sources: {net} {len(points[net])} landings on {len(xs)} straps and {len(ys)} rows")

    text = open(args.toml).read()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        fail(f"{args.toml} needs one '{BEGIN}' and one '{END}' line")
    head, rest = text.split(BEGIN, 1)
    old, tail = rest.split(END, 1)
    new = block(points)
    if args.action == "write":
        open(args.toml, "w").write(head + new + tail.lstrip("\n"))
        print(f"lane_sources: wrote the sources into {args.toml}")
        return
    if BEGIN + old + END + "\n" != new:
        fail(f"the sources in {args.toml} differ from the top's landings; run lane_sources.py write")
    print(f"lane_sources: PASS the sources in {args.toml} are the top's landings")


if __name__ == "__main__":
    main()
