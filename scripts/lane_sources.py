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
# each lane, taken in the lane's own frame, are the points where the lane is fed.
def landings(path, width, height):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{path} has no UNITS line")
    units = int(units.group(1))

    # Find the lanes
    pattern = r"- (\S+) pli_lane \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;"
    lanes = {}
    for match in re.finditer(pattern, text):
        name, x0, y0, orientation = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
        if orientation not in ("N", "FN"):
            fail(f"{name} is {orientation}; only N and FN are read")
        lanes[name] = (x0, y0, x0 + round(width * units), y0 + round(height * units), orientation)
    if not lanes:
        fail(f"{path} places no pli_lane")

    # Find each landing via's M5 enclosure
    section = re.search(r"\nVIAS \d+ ;(.*?)\nEND VIAS", text, re.S)
    if not section:
        fail(f"{path} has no VIAS section")
    enclosures = {}
    for name, body in re.findall(r"- (VIA56\w*)(.*?);", section.group(1), re.S):
        rect = re.search(r"RECT M5 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        if not rect:
            fail(f"via {name} in {path} has no M5 shape")
        enclosures[name] = tuple(int(value) for value in rect.groups())

    # Collect the VIA56 stacks of each supply net over each lane
    section = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if not section:
        fail(f"{path} has no SPECIALNETS section")
    points = {name: {} for name in lanes}
    net = None
    for line in section.group(1).splitlines():
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
            continue
        via = re.search(r"\( (-?\d+) (-?\d+) \) (VIA56\w*)", line)
        if not via or net not in ("VDD", "VSS"):
            continue
        x, y, kind = int(via.group(1)), int(via.group(2)), via.group(3)
        if kind not in enclosures:
            fail(f"via {kind} at ({x}, {y}) is not defined in {path}")
        for name, (x0, y0, x1, y1, orientation) in lanes.items():
            if not (x0 <= x <= x1 and y0 <= y <= y1):
                continue
            left, bottom, right, top = enclosures[kind]
            if orientation == "FN":
                local = (x1 - x, y - y0)
                left, right = -right, -left
            else:
                local = (x - x0, y - y0)
            key = (local[0] / units, local[1] / units)
            shape = ((local[0] + left) / units, (local[1] + bottom) / units,
                     (local[0] + right) / units, (local[1] + top) / units)
            points[name].setdefault(net, {})[key] = shape

    # Every lane is fed at the same points
    first = sorted(lanes)[0]
    for name in sorted(lanes):
        for net in ("VDD", "VSS"):
            if not points[name].get(net):
                fail(f"no VIA56 landing of {net} inside {name}")
        if set(points[name]["VDD"]) != set(points[first]["VDD"]) or set(points[name]["VSS"]) != set(points[first]["VSS"]):
            fail(f"the landings over {name} differ from those over {first} in the lane's own frame")
    print(f"lane_sources: the {len(lanes)} lanes are fed at the same points in their own frame")
    return points[first]


# Supply straps of the lane's abstract, as rectangles on one layer
def lef_straps(text, path):
    straps = {}
    for net in ("VDD", "VSS"):
        pin = re.search(r"\n  PIN " + net + r"\n(.*?)\n  END " + net + r"\n", text, re.S)
        if not pin:
            fail(f"{path} has no pin {net}")
        layers = set(re.findall(r"LAYER (\S+) ;", pin.group(1)))
        if layers != {"M5"}:
            fail(f"pin {net} of {path} lies on {sorted(layers)}, not on M5 alone")
        rects = [tuple(float(value) for value in rect)
                 for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", pin.group(1))]
        if not rects:
            fail(f"pin {net} of {path} has no shape")
        straps[net] = (pin.span(1), rects)
    return straps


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


def toml_sources(text, path):
    sources = {}
    for net in ("VDD", "VSS"):
        entry = re.search(r"sources\." + net + r" = \[(.*?)\n\]", text, re.S)
        if not entry:
            fail(f"{path} has no sources.{net}")
        sources[net] = [(float(x), float(y)) for x, y in re.findall(r'\["M5", ([\d.]+), ([\d.]+)\]', entry.group(1))]
        if not sources[net]:
            fail(f"sources.{net} of {path} lists no point")
    return sources


# One pin shape a landing, as tall as the top's landing strap and as wide as the lane's strap
def pads(straps, sources, height):
    found = {}
    for net in ("VDD", "VSS"):
        _, rects = straps[net]
        fed = set()
        found[net] = []
        for x, y in sources[net]:
            under = [rect for rect in rects if rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]]
            if len(under) != 1:
                fail(f"the {net} source ({x:.3f}, {y:.3f}) lies on {len(under)} straps of the abstract, not one")
            left, bottom, right, top = under[0]
            fed.add(under[0])
            found[net].append((left, max(bottom, y - height / 2), right, min(top, y + height / 2)))
        if fed != set(rects):
            fail(f"{len(rects) - len(fed)} {net} straps of the abstract have no landing")
    return found


def write_lef(text, straps, shapes):
    edits = []
    for net in ("VDD", "VSS"):
        (start, end), _ = straps[net]
        use = "POWER" if net == "VDD" else "GROUND"
        lines = ["    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M5 ;"]
        lines += [f"        RECT  {left:.3f} {bottom:.3f} {right:.3f} {top:.3f} ;"
                  for left, bottom, right, top in sorted(shapes[net], key=lambda rect: (rect[0], rect[1]))]
        lines.append("    END")
        edits.append((start, end, "\n".join(lines)))
    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["write", "lef", "check"])
    parser.add_argument("--top-def", help="the top's layout; for write and check")
    parser.add_argument("--lane-lef", required=True, help="the lane's abstract with its supply pads; for lef, the one written")
    parser.add_argument("--abstract", help="the lane's abstract with whole straps; for lef")
    parser.add_argument("--toml", required=True)
    parser.add_argument("--pad-height", type=float, default=0.544, help="um, the top's landing strap width")
    args = parser.parse_args()

    # Write the abstract's supply pads from the sources
    if args.action == "lef":
        if not args.abstract:
            fail("lef needs --abstract")
        text = open(args.abstract).read()
        straps = lef_straps(text, args.abstract)
        sources = toml_sources(open(args.toml).read(), args.toml)
        shapes = pads(straps, sources, args.pad_height)
        open(args.lane_lef, "w").write(write_lef(text, straps, shapes))
        for net in ("VDD", "VSS"):
            print(f"lane_sources: {net} {len(shapes[net])} pads on {len(straps[net][1])} straps, {args.pad_height} um tall")
        print(f"lane_sources: wrote {args.lane_lef}")
        return

    if not args.top_def:
        fail(f"{args.action} needs --top-def")
    width, height = lane_size(args.lane_lef)
    found = landings(args.top_def, width, height)
    points = {net: set(found[net]) for net in ("VDD", "VSS")}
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

    # Hold the abstract's supply pins to the landings
    lef = open(args.lane_lef).read()
    straps = lef_straps(lef, args.lane_lef)
    tolerance = 0.0015
    for net in ("VDD", "VSS"):
        _, rects = straps[net]
        if len(rects) != len(points[net]):
            fail(f"pin {net} of {args.lane_lef} has {len(rects)} shapes for {len(points[net])} landings")
        for x, y in sorted(points[net]):
            left, bottom, right, top = found[net][(x, y)]
            inside = [rect for rect in rects
                      if rect[0] - tolerance <= left and right <= rect[2] + tolerance
                      and rect[1] - tolerance <= bottom and top <= rect[3] + tolerance]
            if not inside:
                fail(f"the {net} landing at ({x:.3f}, {y:.3f}) lands on no pin shape of {args.lane_lef}")
        stray = [rect for rect in rects
                 if not any(rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for x, y in points[net])]
        if stray:
            fail(f"{len(stray)} {net} pin shapes of {args.lane_lef} have no landing, the first at {stray[0]}")
        print(f"lane_sources: {net} {len(rects)} pin shapes of the abstract, one at each landing")
    print(f"lane_sources: PASS the pins of {args.lane_lef} are the top's landings")


if __name__ == "__main__":
    main()
