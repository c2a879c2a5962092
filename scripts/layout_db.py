# Layout and netlist readers

import gzip
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def open_text(path):
    try:
        if str(path).endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# Flow settings

SOURCED_SETTINGS = re.compile(r"^source\s+\[file join \[file dirname \[info script\]\] ([\w.-]+)\]$")


def settings_lines(path, depth=0):
    # Put the lines of each settings file that this one sources in place of its source line,
    # because a speed grade's settings start from those of its level
    if depth > 4:
        fail(f"{path}: settings source each other too deeply")
    lines = []
    with open_text(path) as handle:
        for line in handle:
            text = line.split("#", 1)[0].strip()
            if not re.match(r"^source\b", text):
                lines.append(line)
                continue
            match = SOURCED_SETTINGS.match(text)
            if not match:
                fail(f"{path}: cannot follow '{text}'")
            sourced = Path(path).parent / match.group(1)
            lines.extend(settings_lines(sourced, depth + 1))
    return lines


def plain_name(name):
    # Drop DEF escapes and Verilog escaped-identifier marks so both sides compare.
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "").strip()


def is_spacer(cell):
    return cell.cls in ("CORE SPACER", "CORE ANTENNACELL") or cell.cls.startswith("ENDCAP")


# LEF

@dataclass
class LefPin:
    direction: str = "INPUT"
    use: str = "SIGNAL"


@dataclass
class LefMacro:
    name: str
    cls: str = ""
    width: float = 0.0
    height: float = 0.0
    symmetry: tuple = ()
    pins: dict = field(default_factory=dict)


@dataclass
class Library:
    macros: dict = field(default_factory=dict)
    sites: dict = field(default_factory=dict)
    routing_layers: list = field(default_factory=list)


def read_lef(paths, library=None):
    library = library or Library()
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        _parse_lef(text, library, path)
    return library


def _parse_lef(text, library, path):
    lines = [line.split("#", 1)[0].strip() for line in text.splitlines()]
    index = 0
    count = len(lines)
    while index < count:
        words = lines[index].split()
        index += 1
        if not words:
            continue
        keyword = words[0]

        if keyword == "PROPERTYDEFINITIONS":
            while index < count and lines[index].split()[:1] != ["END"]:
                index += 1
            index += 1

        elif keyword == "LAYER" and len(words) >= 2:
            name = words[1]
            layer_type = None
            while index < count:
                inner = lines[index].split()
                index += 1
                if inner[:2] == ["END", name]:
                    break
                if inner[:1] == ["TYPE"] and len(inner) >= 2:
                    layer_type = inner[1].rstrip(";")
            if layer_type == "ROUTING" and name not in library.routing_layers:
                library.routing_layers.append(name)

        elif keyword == "SITE" and len(words) >= 2:
            name = words[1]
            while index < count:
                inner = lines[index].split()
                index += 1
                if inner[:2] == ["END", name]:
                    break
                if inner[:1] == ["SIZE"] and len(inner) >= 4:
                    library.sites[name] = (float(inner[1]), float(inner[3]))

        elif keyword == "MACRO" and len(words) >= 2:
            macro = LefMacro(words[1])
            pin = None
            pin_name = None
            while index < count:
                inner = lines[index].replace(";", " ; ").split()
                index += 1
                if not inner:
                    continue
                if inner[:2] == ["END", macro.name]:
                    break
                if pin is not None:
                    if inner[:2] == ["END", pin_name]:
                        pin = None
                    elif inner[0] == "DIRECTION":
                        pin.direction = inner[1]
                    elif inner[0] == "USE":
                        pin.use = inner[1]
                    elif inner[0] == "PORT":
                        while index < count and lines[index].split()[:1] != ["END"]:
                            index += 1
                        index += 1
                    continue
                if inner[0] == "CLASS":
                    macro.cls = " ".join(word for word in inner[1:] if word != ";")
                elif inner[0] == "SIZE":
                    macro.width = float(inner[1])
                    macro.height = float(inner[3])
                elif inner[0] == "SYMMETRY":
                    macro.symmetry = tuple(word for word in inner[1:] if word != ";")
                elif inner[0] == "PIN":
                    pin_name = inner[1]
                    pin = LefPin()
                    macro.pins[pin_name] = pin
                elif inner[0] == "OBS":
                    while index < count and lines[index].split()[:1] != ["END"]:
                        index += 1
                    index += 1
            else:
                fail(f"{path}: macro {macro.name} has no END")
            library.macros[macro.name] = macro


# DEF

@dataclass
class Component:
    name: str
    cell: str
    status: str = "UNPLACED"
    x: float = 0.0
    y: float = 0.0
    orient: str = "N"
    halo: tuple = None


@dataclass
class Pin:
    name: str
    net: str = ""
    direction: str = ""
    use: str = "SIGNAL"
    layers: list = field(default_factory=list)
    points: list = field(default_factory=list)
    status: str = "UNPLACED"


@dataclass
class Net:
    name: str
    connections: list = field(default_factory=list)
    layers: set = field(default_factory=set)
    use: str = "SIGNAL"


@dataclass
class Row:
    site: str
    x: float
    y: float
    orient: str
    count_x: int
    count_y: int
    step_x: float
    step_y: float


@dataclass
class Design:
    name: str = ""
    units: int = 0
    die: tuple = None
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    special_nets: dict = field(default_factory=dict)
    placement_blockages: list = field(default_factory=list)
    routing_blockages: list = field(default_factory=list)
    scan_chains: dict = field(default_factory=dict)
    sections: set = field(default_factory=set)


TOKEN = re.compile(r'"[^"]*"|[()]|[^\s()]+')


def _statements(body):
    for statement in body.split(";"):
        tokens = TOKEN.findall(statement)
        if tokens:
            yield tokens


def _points(tokens, start):
    # Collect ( x y ) groups from start; '*' repeats the previous coordinate.
    points = []
    index = start
    last = [0, 0]
    while index < len(tokens) and tokens[index] == "(":
        values = []
        index += 1
        while tokens[index] != ")":
            values.append(tokens[index])
            index += 1
        index += 1
        xy = []
        for axis, value in enumerate(values[:2]):
            xy.append(last[axis] if value == "*" else float(value))
        last = xy
        points.append(tuple(xy))
    return points, index


def read_def(path):
    with open_text(path) as handle:
        text = handle.read()
    design = Design()

    header = text.split("COMPONENTS", 1)[0]
    match = re.search(r"^\s*DESIGN\s+(\S+)\s*;", header, re.M)
    if not match:
        fail(f"{path}: no DESIGN statement")
    design.name = match.group(1)
    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", header)
    if not match:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    design.units = int(match.group(1))
    scale = 1.0 / design.units
    match = re.search(r"DIEAREA\s+([^;]*);", header)
    if not match:
        fail(f"{path}: no DIEAREA")
    die_points, _ = _points(TOKEN.findall(match.group(1)), 0)
    xs = [point[0] * scale for point in die_points]
    ys = [point[1] * scale for point in die_points]
    design.die = (min(xs), min(ys), max(xs), max(ys))
    design.die_points = [(x * scale, y * scale) for x, y in die_points]

    for match in re.finditer(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)"
                             r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(-?\d+)\s+(-?\d+))?)?\s*;",
                             header, re.M):
        design.rows.append(Row(match.group(2), int(match.group(3)) * scale, int(match.group(4)) * scale,
                               match.group(5), int(match.group(6) or 1), int(match.group(7) or 1),
                               int(match.group(8) or 0) * scale, int(match.group(9) or 0) * scale))

    sections = {}
    for match in re.finditer(r"^\s*(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES|SCANCHAINS)\s+\d+\s*;(.*?)^\s*END\s+\1\b",
                             text, re.M | re.S):
        sections[match.group(1)] = match.group(2)
    design.sections = set(sections)

    for tokens in _statements(sections.get("COMPONENTS", "")):
        if tokens[0] != "-":
            continue
        component = Component(plain_name(tokens[1]), tokens[2])
        index = 3
        while index < len(tokens):
            word = tokens[index]
            if word in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
                component.status = word
                points, index = _points(tokens, index + 1)
                component.x, component.y = points[0][0] * scale, points[0][1] * scale
                component.orient = tokens[index]
            elif word == "HALO" and tokens[index - 1] == "+":
                index += 1
                if tokens[index] == "SOFT":
                    index += 1
                component.halo = tuple(float(value) * scale for value in tokens[index:index + 4])
                index += 3
            index += 1
        design.components[component.name] = component

    for tokens in _statements(sections.get("PINS", "")):
        if tokens[0] != "-":
            continue
        pin = Pin(plain_name(tokens[1]))
        index = 2
        while index < len(tokens):
            word = tokens[index]
            previous = tokens[index - 1]
            if previous == "+" and word == "NET":
                pin.net = plain_name(tokens[index + 1])
            elif previous == "+" and word == "DIRECTION":
                pin.direction = tokens[index + 1]
            elif previous == "+" and word == "USE":
                pin.use = tokens[index + 1]
            elif previous == "+" and word == "LAYER":
                pin.layers.append(tokens[index + 1])
            elif previous == "+" and word in ("PLACED", "FIXED", "COVER"):
                pin.status = word
                points, index = _points(tokens, index + 1)
                pin.points.append((points[0][0] * scale, points[0][1] * scale))
                continue
            index += 1
        design.pins[pin.name] = pin

    for section, target in (("NETS", design.nets), ("SPECIALNETS", design.special_nets)):
        for tokens in _statements(sections.get(section, "")):
            if tokens[0] != "-":
                continue
            net = Net(plain_name(tokens[1]))
            index = 2
            while index < len(tokens) and tokens[index] == "(":
                net.connections.append((plain_name(tokens[index + 1]), plain_name(tokens[index + 2])))
                index += 4
            while index < len(tokens):
                word = tokens[index]
                if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW") and index + 1 < len(tokens):
                    net.layers.add(tokens[index + 1])
                elif word in ("RECT", "POLYGON") and section == "SPECIALNETS" and tokens[index - 1] == "+":
                    net.layers.add(tokens[index + 1])
                elif word == "USE" and tokens[index - 1] == "+":
                    net.use = tokens[index + 1]
                index += 1
            target[net.name] = net

    for tokens in _statements(sections.get("BLOCKAGES", "")):
        if tokens[0] != "-":
            continue
        rects = []
        index = 0
        while index < len(tokens):
            if tokens[index] == "RECT":
                points, index = _points(tokens, index + 1)
                rects.append(tuple(value * scale for value in points[0] + points[1]))
                continue
            index += 1
        if tokens[1] == "PLACEMENT":
            kind = "SOFT" if "SOFT" in tokens or "PARTIAL" in tokens else "HARD"
            design.placement_blockages.extend((kind, rect) for rect in rects)
        elif tokens[1] == "LAYER":
            design.routing_blockages.extend((tokens[2], rect) for rect in rects)

    for tokens in _statements(sections.get("SCANCHAINS", "")):
        if tokens[0] == "-":
            design.scan_chains[tokens[1]] = tokens[2:]

    return design


def def_components(path):
    # Read the COMPONENTS section alone, line by line. The top's DEF holds about
    # 1.6 million fill cells, and a full read with its nets takes 1.5 GB and 40 s.
    units = None
    section = False
    count = None
    seen = 0
    statement = []
    with open_text(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if not section:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) >= 4:
                    units = int(words[3])
                elif words[:1] == ["COMPONENTS"] and len(words) >= 2:
                    if units is None:
                        fail(f"{path}: no UNITS DISTANCE MICRONS before COMPONENTS")
                    count = int(words[1])
                    section = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                if statement:
                    fail(f"{path}:{number}: the last component has no closing ';'")
                if seen != count:
                    fail(f"{path}: COMPONENTS announces {count} components and holds {seen}")
                return
            statement.extend(words)
            if not statement or not statement[-1].endswith(";"):
                continue
            if statement[-1] != ";":
                statement[-1:] = [statement[-1][:-1], ";"]
            tokens, statement = statement, []
            seen += 1
            yield _component_tokens(tokens, units, path, number)
    fail(f"{path}: no complete COMPONENTS section")


def _component_tokens(tokens, units, path, number):
    if tokens[0] != "-" or len(tokens) < 4:
        fail(f"{path}:{number}: cannot read the component {' '.join(tokens)}")
    status, x, y, orient = "UNPLACED", None, None, None
    for index in range(3, len(tokens) - 1):
        word = tokens[index]
        if word in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
            try:
                if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                    raise ValueError
                x = int(tokens[index + 2]) / units
                y = int(tokens[index + 3]) / units
                orient = tokens[index + 5]
            except (ValueError, IndexError):
                fail(f"{path}:{number}: cannot read the placement of {tokens[1]}")
            status = word
            break
    return plain_name(tokens[1]), tokens[2], status, x, y, orient


def component_centre(component, library):
    box = placed_box(component, library)
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def placed_box(component, library):
    macro = library.macros.get(component.cell)
    if macro is None:
        fail(f"cell {component.cell} of {component.name} is in no LEF given")
    width, height = macro.width, macro.height
    if component.orient in ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def overlap(first, second):
    return min(first[2], second[2]) - max(first[0], second[0]) > 1e-6 and \
        min(first[3], second[3]) - max(first[1], second[1]) > 1e-6


# Structural Verilog

@dataclass
class Instance:
    name: str
    cell: str
    pins: dict


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    widths: dict = field(default_factory=dict)
    directions: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)


VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


def _tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return VERILOG_TOKEN.findall(text)


def _range(tokens, index):
    # Read [msb:lsb] at index; returns (msb, lsb, next index).
    if index < len(tokens) and tokens[index] == "[":
        close = tokens.index("]", index)
        inner = tokens[index + 1:close]
        if ":" in inner:
            split = inner.index(":")
            return int("".join(inner[:split])), int("".join(inner[split + 1:])), close + 1
        value = int("".join(inner))
        return value, value, close + 1
    return None, None, index


def _expression_bits(tokens, module):
    # Expand a connection expression into bit names, most significant first.
    bits = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("{", "}", ","):
            index += 1
            continue
        if "'" in token:
            size, value = token.split("'", 1)
            base = value[0].lower() if value[0] not in "sS" else value[1].lower()
            digits = value.lstrip("sS")[1:].replace("_", "")
            width = int(size) if size else 32
            if base == "b":
                text = digits
            elif base == "h":
                text = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
            elif base == "d":
                text = format(int(digits), "b")
            else:
                text = "".join(format(int(digit, 8), "03b") for digit in digits)
            text = text.rjust(width, "0")[-width:]
            bits.extend("1'b" + digit.lower() for digit in text)
            index += 1
            continue
        name = plain_name(token)
        msb, lsb, after = _range(tokens, index + 1)
        if msb is None:
            width = module.widths.get(name)
            if width is None:
                bits.append(name)
            else:
                high, low = width
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
        else:
            step = -1 if msb >= lsb else 1
            bits.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
        index = after
    return bits


def read_verilog(paths):
    modules = {}
    for path in paths:
        with open_text(path) as handle:
            tokens = _tokens_of(handle.read())
        index = 0
        while index < len(tokens):
            if tokens[index] != "module":
                index += 1
                continue
            end = tokens.index("endmodule", index)
            module = _parse_module(tokens[index + 1:end], path)
            modules[module.name] = module
            index = end + 1
    return modules


def _parse_module(tokens, path):
    module = Module(plain_name(tokens[0]))
    index = 1
    if tokens[index] == "#":
        depth = 0
        while True:
            if tokens[index] == "(":
                depth += 1
            elif tokens[index] == ")":
                depth -= 1
                if depth == 0:
                    index += 1
                    break
            index += 1
    statements = []
    current = []
    for token in tokens[index:]:
        current.append(token)
        if token == ";":
            statements.append(current)
            current = []

    header = statements.pop(0) if statements else []
    _parse_port_list(header[1:-2] if header and header[0] == "(" else [], module)

    for statement in statements:
        word = statement[0]
        if word in ("input", "output", "inout"):
            _declare(statement, module, word)
        elif word in ("wire", "reg", "logic", "tri", "supply0", "supply1", "parameter", "localparam", "genvar"):
            if word in ("wire", "tri", "logic", "reg"):
                _declare(statement, module, None)
        elif word == "assign":
            body = statement[1:-1]
            split = body.index("=")
            module.assigns.append((_expression_bits(body[:split], module), _expression_bits(body[split + 1:], module)))
        elif len(statement) > 2 and re.match(r"[\\A-Za-z_]", word):
            module.instances.append(_parse_instance(statement, module, path))
    return module


def _parse_port_list(tokens, module):
    # Non-ANSI lists name ports only; ANSI lists carry their declarations.
    direction = None
    width = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("input", "output", "inout"):
            direction = token
            width = None
        elif token in ("wire", "reg", "logic", "signed", "unsigned", "var"):
            pass
        elif token == "[":
            msb, lsb, index = _range(tokens, index)
            width = (msb, lsb)
            continue
        elif token == ",":
            pass
        else:
            name = plain_name(token)
            module.ports.append(name)
            if direction:
                module.directions[name] = direction
                if width:
                    module.widths[name] = width
        index += 1


def _declare(statement, module, direction):
    width = None
    index = 1
    while index < len(statement) - 1:
        token = statement[index]
        if token == "[":
            msb, lsb, index = _range(statement, index)
            width = (msb, lsb)
            continue
        if token not in (",", "wire", "reg", "logic", "signed") and re.match(r"[\\A-Za-z_]", token):
            name = plain_name(token)
            if width:
                module.widths[name] = width
            if direction:
                module.directions[name] = direction
        index += 1


def _parse_instance(statement, module, path):
    cell = plain_name(statement[0])
    index = 1
    if statement[index] == "#":
        depth = 0
        index += 1
        while True:
            if statement[index] == "(":
                depth += 1
            elif statement[index] == ")":
                depth -= 1
                if depth == 0:
                    index += 1
                    break
            index += 1
    name = plain_name(statement[index])
    index += 1
    if statement[index] != "(":
        fail(f"{path}: cannot read the instance statement of {name} ({cell})")
    pins = {}
    body = statement[index + 1:-2]
    position = 0
    while position < len(body):
        if body[position] == ".":
            pin = plain_name(body[position + 1])
            depth = 0
            start = position + 2
            end = start
            while end < len(body):
                if body[end] == "(":
                    depth += 1
                elif body[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = _expression_bits(body[start + 1:end], module)
            position = end + 1
        elif body[position] == ",":
            position += 1
        else:
            fail(f"{path}: instance {name} ({cell}) connects by position, which is not read")
    return Instance(name, cell, pins)


def port_bits(module, port):
    width = module.widths.get(port)
    if width is None:
        return [port]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{port}[{bit}]" for bit in range(high, low + step, step)]


def run_main(main):
    try:
        code = main()
    except CheckError as error:
        print(f"FAIL: {error}", flush=True)
        sys.exit(1)
    sys.exit(code)


# Spare cell lists

SPARE_COLUMNS = ("cluster", "group", "instance", "master", "role", "x_um", "y_um")
SPARE_ROLES = ("nand2", "nor2", "inv", "aoi22", "oai22", "xor2", "buf", "delay", "flop", "tielo", "tiehi")
TIE_ROLES = ("tielo", "tiehi")


@dataclass
class Spare:
    cluster: str
    group: str
    instance: str
    master: str
    role: str
    x: float
    y: float


def read_spares(path):
    with open_text(path) as handle:
        lines = handle.read().splitlines()
    number = 0
    while number < len(lines) and lines[number].startswith("#"):
        number += 1
    if number == len(lines):
        fail(f"{path} has no header")
    header = lines[number].split("\t")
    if tuple(header) != SPARE_COLUMNS:
        fail(f"{path}:{number + 1}: the header is {header}, not {list(SPARE_COLUMNS)}")
    spares = {}
    for number, line in enumerate(lines[number + 1:], start=number + 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(SPARE_COLUMNS):
            fail(f"{path}:{number}: {len(fields)} fields where the header has {len(SPARE_COLUMNS)}: {line!r}")
        cluster, group, instance, master, kind, x, y = (field.strip() for field in fields)
        if kind not in SPARE_ROLES:
            fail(f"{path}:{number}: role {kind!r} is none of {', '.join(SPARE_ROLES)}")
        try:
            spare = Spare(cluster, group, instance, master, kind, float(x), float(y))
        except ValueError:
            fail(f"{path}:{number}: cannot read the centre of {instance}")
        if not cluster or not instance or not master:
            fail(f"{path}:{number}: a cluster, instance or master is empty: {line!r}")
        if instance in spares:
            fail(f"{path}:{number}: {instance} is listed twice")
        spares[instance] = spare
    return spares


# Connectivity and scan chains

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
LINK_GATE = re.compile(r"^AND2x[246]_ASAP7_75t_(R|L|SL)$")
PORT = "PORT"


@dataclass
class Connectivity:
    cells: dict = field(default_factory=dict)
    pin_net: dict = field(default_factory=dict)
    loads: dict = field(default_factory=dict)
    driver: dict = field(default_factory=dict)
    port_net: dict = field(default_factory=dict)
    blocks: dict = field(default_factory=dict)

    def add(self, instance, pin, net, direction):
        self.pin_net[(instance, pin)] = net
        if direction == "OUTPUT":
            self.driver[net] = (instance, pin)
        else:
            self.loads.setdefault(net, []).append((instance, pin))


def cell_pins(cell, library, modules=None):
    if modules and cell in modules:
        return {name: ("OUTPUT" if direction == "output" else "INPUT")
                for name, direction in modules[cell].directions.items()}
    macro = library.macros.get(cell)
    if macro is None:
        fail(f"cell {cell} is in no LEF given")
    return {name: pin.direction for name, pin in macro.pins.items()}


def role(cell, library, modules=None):
    if modules and cell in modules:
        return "block"
    macro = library.macros.get(cell)
    if macro is None:
        fail(f"cell {cell} is in no LEF given")
    pins = macro.pins
    if macro.cls.startswith("BLOCK"):
        return "block"
    if BUFFER.match(cell) and set(pins) >= {"A", "Y"}:
        return "buffer"
    if INVERTER.match(cell) and set(pins) >= {"A", "Y"}:
        return "inverter"
    if "GCLK" in pins:
        return "clock_gate"
    if "CLK" in pins and ("Q" in pins or "QN" in pins):
        return "scan_flop" if {"SI", "SE"} <= set(pins) else "flop"
    return "logic"


def connectivity_from_def(design, library):
    graph = Connectivity()
    for name, component in design.components.items():
        graph.cells[name] = component.cell
    for net in design.nets.values():
        for instance, pin in net.connections:
            if instance == "PIN":
                port = design.pins.get(pin)
                direction = "OUTPUT" if port is not None and port.direction == "INPUT" else "INPUT"
                graph.add(PORT, pin, net.name, direction)
                graph.port_net[pin] = net.name
                continue
            cell = graph.cells.get(instance)
            if cell is None:
                fail(f"net {net.name} connects {instance}, which is not a component")
            direction = cell_pins(cell, library).get(pin)
            if direction is None:
                fail(f"net {net.name} connects {instance}/{pin}, a pin that {cell} lacks")
            graph.add(instance, pin, net.name, direction)
    return graph


def connectivity_from_verilog(module, library, modules):
    # Nets joined by assign statements share one name.
    parent = {}

    def find(bit):
        parent.setdefault(bit, bit)
        while parent[bit] != bit:
            parent[bit] = parent[parent[bit]]
            bit = parent[bit]
        return bit

    for left, right in module.assigns:
        if len(left) != len(right):
            fail(f"module {module.name}: an assign joins {len(left)} bits to {len(right)}")
        for first, second in zip(left, right):
            root_first, root_second = find(first), find(second)
            if root_first != root_second:
                if root_second.startswith("1'b"):
                    parent[root_first] = root_second
                else:
                    parent[root_second] = root_first

    graph = Connectivity()
    for port in module.ports:
        direction = module.directions.get(port)
        if direction is None:
            fail(f"module {module.name}: port {port} has no direction")
        for bit in port_bits(module, port):
            net = find(bit)
            graph.port_net[bit] = net
            graph.add(PORT, bit, net, "OUTPUT" if direction == "input" else "INPUT")
    for instance in module.instances:
        graph.cells[instance.name] = instance.cell
        directions = cell_pins(instance.cell, library, modules)
        submodule = modules.get(instance.cell) if modules else None
        for pin, bits in instance.pins.items():
            direction = directions.get(pin) or directions.get(f"{pin}[0]")
            if direction is None:
                fail(f"instance {instance.name}: {instance.cell} has no pin {pin}")
            if submodule is not None:
                names = port_bits(submodule, pin)
                if len(names) != len(bits):
                    fail(f"instance {instance.name}: pin {pin} has {len(names)} bits, connected to {len(bits)}")
            else:
                names = [pin] if len(bits) == 1 and pin in directions else \
                    [f"{pin}[{len(bits) - 1 - k}]" for k in range(len(bits))]
            for name, bit in zip(names, bits):
                graph.add(instance.name, name, find(bit), directions.get(name, direction))
    return graph


@dataclass
class Chain:
    index: int
    elements: list = field(default_factory=list)
    length: int = 0
    inverted: bool = False


def _next_scan_input(graph, net, library, modules, allowed_ports, follows, port):
    # Walk through buffers, inverters and gates held open by scan_en to the one scan input that this
    # net feeds. A walk past any other two-input gate goes on through buffers and inverters only,
    # to name that gate if a scan input lies behind it.
    found = []
    refused = []
    stack = [(net, False, None)]
    seen = set()
    while stack:
        current, inverted, refusal = stack.pop()
        if (current, refusal) in seen:
            continue
        seen.add((current, refusal))
        for instance, pin in graph.loads.get(current, []):
            target = None
            if instance == PORT:
                if pin in allowed_ports:
                    target = (PORT, pin, inverted)
            else:
                kind = role(graph.cells[instance], library, modules)
                if kind in ("buffer", "inverter") and pin == "A":
                    output = graph.pin_net.get((instance, "Y"))
                    if output is not None:
                        stack.append((output, inverted ^ (kind == "inverter"), refusal))
                elif kind == "scan_flop" and pin == "SI":
                    target = (instance, pin, inverted)
                elif kind == "block" and pin.startswith("scan_in["):
                    target = (instance, pin, inverted)
                elif kind == "logic" and refusal is None:
                    gate = _link_gate(graph, library, instance, pin, follows, port)
                    if gate is not None and gate[0] is not None:
                        stack.append((gate[0], inverted, gate[1]))
            if target is None:
                continue
            if refusal is None:
                found.append(target)
            else:
                refused.append((target, refusal))
    return found, refused


def _link_gate(graph, library, instance, pin, follows, port):
    # Give a two-input gate's output net and, unless scan_en holds it open, why not
    cell = graph.cells[instance]
    pins = library.macros[cell].pins
    inputs = sorted(name for name, item in pins.items() if item.direction == "INPUT" and item.use == "SIGNAL")
    outputs = [name for name, item in pins.items() if item.direction == "OUTPUT" and item.use == "SIGNAL"]
    if len(inputs) != 2 or len(outputs) != 1 or pin not in inputs:
        return None
    other = inputs[1 - inputs.index(pin)]
    other_net = graph.pin_net.get((instance, other))
    output = graph.pin_net.get((instance, outputs[0]))
    if not LINK_GATE.match(cell):
        return output, f"{instance} ({cell}), no AND link gate, with its other input {other} on net {other_net}"
    if other_net is None:
        return output, f"link gate {instance} ({cell}) with its other input {other} unconnected"
    where = f"link gate {instance} ({cell}) with its other input {other} on net {other_net}"
    result = follows(other_net)
    if result is True:
        return output, f"{where}, which is {port} inverted"
    if result is not False:
        return output, f"{where}, which does not follow {port} ({result})"
    return output, None


def trace_chains(graph, library, count, modules=None, block_chains=None, port="scan_en"):
    # block_chains maps a block cell to {scan_in bit: (scan_out bit, length, inverted)}.
    block_chains = block_chains or {}
    follows = port_follower(graph, library, modules, port)
    outputs = {f"scan_out[{index}]" for index in range(count)}
    chains = []
    problems = []
    for index in range(count):
        chain = Chain(index)
        start = graph.port_net.get(f"scan_in[{index}]")
        if start is None:
            problems.append(f"chain {index}: no port scan_in[{index}]")
            chains.append(chain)
            continue
        net = start
        visited = set()
        while True:
            found, refused = _next_scan_input(graph, net, library, modules, outputs, follows, port)
            for (instance, pin, _), refusal in refused:
                if found:
                    problems.append(f"chain {index}: net {net} also reaches {instance}/{pin} through {refusal}")
                else:
                    problems.append(f"chain {index}: broken after {chain.length} flops at {refusal}")
            if not found:
                if not refused:
                    problems.append(f"chain {index}: broken after {chain.length} flops "
                                    f"(net {net} reaches no scan input or scan output)")
                break
            if len(found) > 1:
                names = ", ".join(f"{item[0]}/{item[1]}" for item in found[:4])
                problems.append(f"chain {index}: net {net} feeds {len(found)} scan inputs ({names})")
                break
            instance, pin, inverted = found[0]
            chain.inverted ^= inverted
            if instance == PORT:
                if pin != f"scan_out[{index}]":
                    problems.append(f"chain {index}: ends at {pin}")
                break
            if (instance, pin) in visited:
                problems.append(f"chain {index}: loops back to {instance}/{pin}")
                break
            visited.add((instance, pin))
            cell = graph.cells[instance]
            if role(cell, library, modules) == "block":
                segments = block_chains.get(cell)
                if segments is None or pin not in segments:
                    problems.append(f"chain {index}: enters {instance}/{pin}, whose own chain is not known")
                    break
                output_pin, length, segment_inverted = segments[pin]
                chain.elements.append(("block", instance, pin, output_pin, length))
                chain.length += length
                chain.inverted ^= segment_inverted
                net = graph.pin_net.get((instance, output_pin))
            else:
                chain.elements.append(("flop", instance))
                chain.length += 1
                if (instance, "QN") in graph.pin_net:
                    chain.inverted ^= True
                    net = graph.pin_net[(instance, "QN")]
                else:
                    net = graph.pin_net.get((instance, "Q"))
            if net is None:
                problems.append(f"chain {index}: {instance} has no scan output connected")
                break
        chains.append(chain)
    return chains, problems


def port_follower(graph, library, modules=None, port="scan_en"):
    # Return a judge of nets against the port through buffers and inverters. It gives False where
    # a net follows the port, True where it follows it inverted, and otherwise the reason.
    parity = {}

    def from_port(net):
        trail = []
        inverted = False
        result = None
        while result is None:
            if net in parity:
                result = parity[net]
                break
            if any(net == item for item, _ in trail):
                result = "loop"
                break
            trail.append((net, inverted))
            source = graph.driver.get(net)
            if source is None:
                result = "undriven"
                break
            instance, pin = source
            if instance == PORT:
                result = False if pin == port else f"driven from port {pin}"
                break
            kind = role(graph.cells[instance], library, modules)
            if kind not in ("buffer", "inverter"):
                result = f"driven by {instance} ({graph.cells[instance]})"
                break
            inverted ^= kind == "inverter"
            net = graph.pin_net.get((instance, "A"))
            if net is None:
                result = f"{instance} has no input"
                break
        # Store each net's inversion from the port, counted from that net.
        for item, before in trail:
            parity[item] = result ^ inverted ^ before if isinstance(result, bool) else result
        return parity[trail[0][0]] if trail else result

    return from_port


def scan_enable_problems(graph, library, modules=None, port="scan_en", exempt=()):
    # Every SE pin must follow the scan_en port through buffers and pairs of inverters.
    problems = []
    from_port = port_follower(graph, library, modules, port)
    for instance, cell in graph.cells.items():
        if instance in exempt:
            continue
        kind = role(cell, library, modules)
        pins = ["SE"] if kind in ("scan_flop", "clock_gate") else []
        if kind == "block" and "scan_en" in cell_pins(cell, library, modules):
            pins = ["scan_en"]
        for pin in pins:
            net = graph.pin_net.get((instance, pin))
            result = from_port(net) if net is not None else "unconnected"
            if kind == "clock_gate" and isinstance(result, str) and result.startswith("driven by"):
                result = _through_or(graph, library, modules, net, from_port, result)
            if result is True:
                problems.append(f"{instance}/{pin} gets {port} inverted")
            elif result is not False:
                problems.append(f"{instance}/{pin} does not follow {port}: {result}")
    return problems


def _through_or(graph, library, modules, net, from_port, result):
    # A clock gate may take scan_en through an OR with test_mode: it is open whenever scan_en is high.
    # Placement's repair can put a pair of inverters between the OR and the gates.
    inverted = False
    while True:
        instance, _ = graph.driver[net]
        kind = role(graph.cells[instance], library, modules)
        if kind not in ("buffer", "inverter"):
            break
        inverted ^= kind == "inverter"
        net = graph.pin_net.get((instance, "A"))
    if inverted or not re.match(r"^OR\d", graph.cells[instance]):
        return result
    for (owner, pin), input_net in graph.pin_net.items():
        if owner == instance and pin != "Y" and from_port(input_net) is False:
            return False
    return result


def is_tie(cell, library):
    macro = library.macros.get(cell)
    return macro is not None and macro.cls in ("CORE TIELOW", "CORE TIEHIGH")


def spare_flop_problems(graph, library, spares):
    # A listed spare flop may stay off the clock tree and the chains only
    # while its CLK and SE sit on tie nets and its outputs are open
    accepted = set()
    problems = []
    for name, spare in sorted(spares.items()):
        cell = graph.cells.get(name)
        if cell is None:
            if spare.role == "flop":
                problems.append(f"spare flop {name} is not in the layout")
            continue
        if role(cell, library) not in ("scan_flop", "flop"):
            if spare.role == "flop":
                problems.append(f"spare flop {name} is a {cell}, not a flop")
            continue
        pins = cell_pins(cell, library)
        wrong = []
        for pin in ("CLK", "SE"):
            if pin not in pins:
                continue
            net = graph.pin_net.get((name, pin))
            if net is None:
                wrong.append(f"{pin} unconnected")
                continue
            source = graph.driver.get(net)
            if source is None or source[0] == PORT or not is_tie(graph.cells[source[0]], library):
                wrong.append(f"{pin} on net {net} (not a tie net)")
        for pin in ("Q", "QN"):
            net = graph.pin_net.get((name, pin))
            if net is not None:
                wrong.append(f"{pin} on net {net} (not open)")
        if wrong:
            problems.append(f"spare flop {name} has {', '.join(wrong)}")
        else:
            accepted.add(name)
    return accepted, problems
