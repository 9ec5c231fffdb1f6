"""Gate netlist, LEF and DEF readers for the project's own checks."""

import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


class CannotRun(Exception):
    pass


# Verilog netlist
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[(){}\[\]:;,.=#]|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"}


class Cell:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self, module):
        self.module = module
        self.ports = {}
        self.ranges = {}
        self.cells = {}
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared net or port, most significant first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"(?m)(^|\s)//.*$", r"\1", text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path, module=None):
    """Read one module of a flat gate netlist."""
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"no netlist {path}")
    text = strip_comments(path.read_text())
    found = [match for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)", text)]
    if not found:
        raise CannotRun(f"{path} holds no module")
    if module is None and len(found) > 1:
        raise CannotRun(f"{path} holds {len(found)} modules, and these checks read a flat netlist")
    chosen = None
    for index, match in enumerate(found):
        if module is None or name_of(match.group(1)) == module:
            chosen = index
    if chosen is None:
        raise CannotRun(f"{path} has no module {module}")
    start = found[chosen].start()
    end = text.find("endmodule", start)
    if end < 0:
        raise CannotRun(f"{path}: module {name_of(found[chosen].group(1))} has no endmodule")
    tokens = TOKEN.findall(text[start:end])
    netlist = Netlist(name_of(tokens[1]))

    # split into statements
    statements = []
    current = []
    for token in tokens:
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)
    statements = statements[1:]

    for statement in statements:
        if not statement:
            continue
        head = statement[0]
        if head in DECLARATIONS:
            read_declaration(netlist, statement, path)
        elif head == "assign":
            read_assign(netlist, statement, path)
        else:
            read_instance(netlist, statement, path)
    return netlist


def read_declaration(netlist, statement, path):
    words = statement[1:]
    if words and words[0] in ("wire", "reg", "logic", "signed"):
        words = words[1:]
    bounds = None
    if words[:1] == ["["]:
        try:
            close = words.index("]")
            msb, lsb = int(words[1]), int(words[3])
        except (ValueError, IndexError):
            raise CannotRun(f"{path}: unparsed declaration: {' '.join(statement)[:80]}")
        bounds = (msb, lsb)
        words = words[close + 1:]
    for word in words:
        if word == ",":
            continue
        name = name_of(word)
        if bounds:
            netlist.ranges[name] = bounds
        if statement[0] in ("input", "output", "inout"):
            netlist.ports[name] = statement[0]


def parse_expression(netlist, tokens, path):
    """Bit names of a connection, most significant first."""
    if not tokens:
        return []
    if tokens[0] == "{":
        if tokens[-1] != "}":
            raise CannotRun(f"{path}: unparsed concatenation: {' '.join(tokens)[:80]}")
        bits = []
        depth = 0
        part = []
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                bits += parse_expression(netlist, part, path)
                part = []
                continue
            if token in ("{", "["):
                depth += 1
            elif token in ("}", "]"):
                depth -= 1
            part.append(token)
        return bits + parse_expression(netlist, part, path)
    if "'" in tokens[0]:
        return [constant_bit(tokens[0])] * constant_width(tokens[0])
    name = name_of(tokens[0])
    if len(tokens) == 1:
        return netlist.bits(name)
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return [f"{name}[{int(tokens[2])}]"]
    if len(tokens) == 6 and tokens[1] == "[" and tokens[3] == ":" and tokens[5] == "]":
        msb, lsb = int(tokens[2]), int(tokens[4])
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    raise CannotRun(f"{path}: unparsed connection: {' '.join(tokens)[:80]}")


def constant_width(token):
    width = token.split("'")[0]
    return int(width) if width else 1


def constant_bit(token):
    digits = token.split("'")[1][1:].lower()
    return "1'b1" if digits.strip("0_") else "1'b0"


def read_assign(netlist, statement, path):
    if "=" not in statement:
        raise CannotRun(f"{path}: unparsed assign: {' '.join(statement)[:80]}")
    split = statement.index("=")
    left = parse_expression(netlist, statement[1:split], path)
    right = parse_expression(netlist, statement[split + 1:], path)
    if len(left) != len(right):
        raise CannotRun(f"{path}: assign of unequal widths: {' '.join(statement)[:80]}")
    netlist.assigns += list(zip(left, right))


def read_instance(netlist, statement, path):
    master = name_of(statement[0])
    position = 1
    if statement[position:position + 1] == ["#"]:
        depth = 0
        position += 1
        while True:
            depth += statement[position] == "("
            depth -= statement[position] == ")"
            position += 1
            if depth == 0:
                break
    if position + 1 >= len(statement) or statement[position + 1] != "(" or statement[-1] != ")":
        raise CannotRun(f"{path}: unparsed statement: {' '.join(statement)[:80]}")
    cell = Cell(name_of(statement[position]), master)
    body = statement[position + 2:-1]
    index = 0
    while index < len(body):
        if body[index] == ",":
            index += 1
            continue
        if body[index] != "." or body[index + 2] != "(":
            raise CannotRun(f"{path}: {cell.name} has a connection by order, which is not read")
        pin = name_of(body[index + 1])
        depth = 0
        end = index + 2
        while True:
            depth += body[end] == "("
            depth -= body[end] == ")"
            if depth == 0:
                break
            end += 1
        cell.pins[pin] = parse_expression(netlist, body[index + 3:end], path)
        index = end + 1
    if cell.name in netlist.cells:
        raise CannotRun(f"{path}: instance {cell.name} appears twice")
    netlist.cells[cell.name] = cell


def connect(netlist, masters):
    """Drivers and loads of every net bit, as (cell, pin) pairs, with ports as (None, port)."""
    drivers = {}
    loads = {}
    for port, direction in netlist.ports.items():
        for bit in netlist.bits(port):
            if direction == "input":
                drivers.setdefault(bit, []).append((None, bit))
            else:
                loads.setdefault(bit, []).append((None, bit))
    for cell in netlist.cells.values():
        master = masters.get(cell.master)
        if master is None:
            raise CannotRun(f"no LEF view of {cell.master} ({cell.name})")
        for pin, bits in cell.pins.items():
            names = [pin] if len(bits) == 1 else [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))]
            for name, bit in zip(names, bits):
                view = master["pins"].get(name)
                if view is None:
                    raise CannotRun(f"{cell.master} has no pin {name} ({cell.name})")
                if bit.startswith("1'b"):
                    continue
                side = drivers if view["direction"] == "OUTPUT" else loads
                side.setdefault(bit, []).append((cell, name))
    for left, right in netlist.assigns:
        raise CannotRun(f"assign {left} = {right} is not followed by these checks")
    return drivers, loads


def pin_bits(cell):
    """Bit-level pin names of a cell and their nets."""
    for pin, bits in cell.pins.items():
        if len(bits) == 1:
            yield pin, bits[0]
        else:
            for index, bit in enumerate(bits):
                yield f"{pin}[{len(bits) - 1 - index}]", bit


# LEF views
def kit_lefs():
    """The LEF files that the flow reads, from its own platform file."""
    script = f"source {ROOT}/flow/platform.tcl; puts [concat $tech_lef $cell_lefs $macro_lefs]"
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    except OSError as error:
        raise CannotRun(f"tclsh: {error}")
    if result.returncode:
        raise CannotRun(f"flow/platform.tcl: {result.stderr.strip()}")
    return result.stdout.split()


def read_lefs(paths):
    """Class, size and pins (direction, centre of the first shape) of every macro."""
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            raise CannotRun(f"no LEF {path}")
        master = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = {"class": "", "size": (0.0, 0.0), "pins": {}}
                masters[words[1]] = master
                pin = None
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and len(words) >= 4:
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) > 1:
                pin = {"direction": "", "use": "SIGNAL", "at": None}
                master["pins"][words[1]] = pin
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in master["pins"]:
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "RECT" and pin["at"] is None:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                pin["at"] = ((x1 + x2) / 2, (y1 + y2) / 2)
    return masters


# DEF placement
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def def_section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise CannotRun(f"{path} has no {name} section")
    return [entry.strip() for entry in match.group(1).split(";") if entry.strip()]


def read_def_components(path):
    """Master, location (um), orientation and status of every component."""
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"no DEF {path}")
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise CannotRun(f"{path} has no UNITS")
    scale = float(units.group(1))
    components = {}
    for entry in def_section(text, "COMPONENTS", path):
        match = re.match(r"- (\S+) (\S+)", entry)
        if not match:
            raise CannotRun(f"{path}: unparsed component: {entry[:80]}")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        at = (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None
        components[unescape(match.group(1))] = {
            "master": match.group(2),
            "at": at,
            "orientation": place.group(4) if place else None,
        }
    return components


def placed_point(component, size, point):
    """A point of a master in die coordinates, for the component's orientation."""
    (x0, y0), (width, height), (px, py) = component["at"], size, point
    orientation = component["orientation"]
    offsets = {
        "N": (px, py), "FN": (width - px, py), "S": (width - px, height - py), "FS": (px, height - py),
        "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px),
    }
    if orientation not in offsets:
        raise CannotRun(f"unknown orientation {orientation}")
    dx, dy = offsets[orientation]
    return (x0 + dx, y0 + dy)
