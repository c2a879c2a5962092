# Flat netlist reader

import re
import sys
from dataclasses import dataclass, field

PORT = "PORT"
CONSTANT = "CONSTANT"
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = ("rxdsp_tile", "fakeregfile_128x64")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")

# Standard cell pins of the kit. A pin outside both sets stops the reader,
# because a guessed direction would bend every trace through that cell.
CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CELL_INPUTS = re.compile(r"^([A-E][1-3]?|CI|CLK|ENA|SE|SI|RESETN|SETN)$")

# The two macros are black boxes here, so their outputs are listed by name.
MACRO_OUTPUTS = {
    "rxdsp_tile": {"dac_out_data", "dac_out_valid", "dec_data", "dec_valid", "scan_out"},
    "fakeregfile_128x64": {"rdata_out"},
}
MACRO_INPUTS = {
    "rxdsp_tile": {"beat_data", "beat_first", "beat_valid", "clk", "coef_apply", "coef_index", "coef_value",
                   "coef_write", "dac_in_data", "dac_in_valid", "rst_n", "scan_en", "scan_in", "test_mode"},
    "fakeregfile_128x64": {"raddr_in", "rclk", "ren_in", "waddr_in", "wclk", "wdata_in", "wen_in", "wmask_in"},
}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[.(){},\[\]:=#]|\S")


class NetlistError(Exception):
    pass


def fail(message):
    raise NetlistError(message)


def run(main):
    try:
        code = main()
    except NetlistError as error:
        print(f"FAIL: {error}", flush=True)
        sys.exit(1)
    sys.exit(code)


def progress(tag, message):
    print(f"{tag}: {message}", flush=True)


def plain(token):
    return token[1:] if token.startswith("\\") else token


@dataclass
class Instance:
    name: str
    cell: str
    pins: dict = field(default_factory=dict)


@dataclass
class Netlist:
    path: str
    module: str = ""
    ports: dict = field(default_factory=dict)
    port_nets: dict = field(default_factory=dict)
    widths: dict = field(default_factory=dict)
    instances: dict = field(default_factory=dict)
    physical: dict = field(default_factory=dict)
    driver: dict = field(default_factory=dict)
    loads: dict = field(default_factory=dict)

    def pin_net(self, instance, pin):
        bits = self.instances[instance].pins.get(pin)
        return bits[0] if bits and len(bits) == 1 else None


def pin_direction(cell, pin):
    if cell in MACRO_OUTPUTS:
        if pin in MACRO_OUTPUTS[cell]:
            return "output"
        if pin in MACRO_INPUTS[cell]:
            return "input"
        fail(f"macro {cell} has no known pin {pin}")
    if pin in CELL_OUTPUTS:
        return "output"
    if CELL_INPUTS.match(pin):
        return "input"
    fail(f"cell {cell}: direction of pin {pin} is not known")


def _constant_bits(token):
    size, value = token.split("'", 1)
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    elif base == "o":
        text = "".join(format(int(digit, 8), "03b") for digit in digits)
    else:
        text = format(int(digits), "b")
    return ["1'b" + digit.lower() for digit in text.rjust(width, "0")[-width:]]


def _bus_bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def _expression(tokens, widths, where):
    # Bits of a connection or assign expression, most significant first
    bits = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("{", "}", ","):
            index += 1
            continue
        if "'" in token:
            bits.extend(_constant_bits(token))
            index += 1
            continue
        if not re.match(r"[\\A-Za-z_]", token):
            fail(f"{where}: cannot read '{' '.join(tokens)}'")
        name = plain(token)
        index += 1
        if index < len(tokens) and tokens[index] == "[":
            close = tokens.index("]", index)
            inner = tokens[index + 1:close]
            if len(inner) == 1 and inner[0].isdigit():
                bits.append(f"{name}[{inner[0]}]")
            elif len(inner) == 3 and inner[1] == ":" and inner[0].isdigit() and inner[2].isdigit():
                bits.extend(_bus_bits(name, int(inner[0]), int(inner[2])))
            else:
                fail(f"{where}: cannot read the select of {name}")
            index = close + 1
        elif name in widths:
            bits.extend(_bus_bits(name, *widths[name]))
        else:
            bits.append(name)
    return bits


def _declaration(tokens, where):
    # input/output/wire [msb:lsb] a, b
    width = None
    names = []
    index = 1
    if index < len(tokens) and tokens[index] in ("wire", "reg", "signed"):
        index += 1
    if index < len(tokens) and tokens[index] == "[":
        if tokens[index + 2:index + 5:2] != [":", "]"] or not tokens[index + 1].isdigit() \
                or not tokens[index + 3].isdigit():
            fail(f"{where}: cannot read the range of a {tokens[0]} declaration")
        width = (int(tokens[index + 1]), int(tokens[index + 3]))
        index += 5
    for token in tokens[index:]:
        if token == ",":
            continue
        if not re.match(r"[\\A-Za-z_]", token):
            fail(f"{where}: cannot read a {tokens[0]} declaration")
        names.append(plain(token))
    if not names:
        fail(f"{where}: {tokens[0]} declaration without a name")
    return width, names


def _instance(tokens, widths, where):
    cell = plain(tokens[0])
    if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
        fail(f"{where}: cannot read the statement starting '{' '.join(tokens[:6])}'")
    name = plain(tokens[1])
    pins = {}
    body = tokens[3:-1]
    index = 0
    while index < len(body):
        if body[index] == ",":
            index += 1
            continue
        if body[index] != "." or index + 2 >= len(body) or body[index + 2] != "(":
            fail(f"{where}: instance {name} ({cell}) has a connection that is not by name")
        pin = plain(body[index + 1])
        depth = 0
        end = index + 2
        while end < len(body):
            if body[end] == "(":
                depth += 1
            elif body[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        if end >= len(body):
            fail(f"{where}: instance {name} ({cell}) pin {pin} is not closed")
        pins[pin] = _expression(body[index + 3:end], widths, f"{where}: {name}/{pin}")
        index = end + 1
    return Instance(name, cell, pins)


def _statements(path):
    # Yield (line, text) per statement, comments removed
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    line = 1
    for chunk in text.split(";"):
        stripped = chunk.strip()
        start = line + chunk[:len(chunk) - len(chunk.lstrip())].count("\n")
        line += chunk.count("\n")
        yield start, stripped


FILLER_STATEMENT = re.compile(r"^(\S+)\s+(\S+)\s*\(\s*\)$")


def read_netlist(path, tag):
    netlist = Netlist(path)
    assigns = []
    ended = False
    statements = 0
    for line, text in _statements(path):
        where = f"{path}:{line}"
        if text.startswith("endmodule"):
            if ended or not netlist.module:
                fail(f"{where}: endmodule without a module")
            ended = True
            text = text[len("endmodule"):].strip()
        if not text:
            continue
        if ended:
            fail(f"{where}: a second module or text after endmodule; a flat netlist of one module is read")
        statements += 1
        if statements % 500000 == 0:
            progress(tag, f"read {statements:,} statements of {path}")

        # Physical cells without pins
        match = FILLER_STATEMENT.match(text)
        if match and netlist.module and PHYSICAL.match(match.group(1)):
            netlist.physical[match.group(1)] = netlist.physical.get(match.group(1), 0) + 1
            continue

        tokens = TOKEN.findall(text)
        word = tokens[0]
        if not netlist.module and word != "module":
            fail(f"{where}: statement before the module header")
        if word == "module":
            if netlist.module:
                fail(f"{where}: a second module; a flat netlist of one module is read")
            netlist.module = plain(tokens[1])
        elif word in ("input", "output", "inout"):
            width, names = _declaration(tokens, where)
            for name in names:
                netlist.ports[name] = word
                if width:
                    netlist.widths[name] = width
        elif word == "wire":
            width, names = _declaration(tokens, where)
            if width:
                for name in names:
                    netlist.widths[name] = width
        elif word == "assign":
            if "=" not in tokens:
                fail(f"{where}: cannot read an assign")
            split = tokens.index("=")
            assigns.append((where, tokens[1:split], tokens[split + 1:]))
        elif re.match(r"[\\A-Za-z_]", word):
            instance = _instance(tokens, netlist.widths, where)
            if PHYSICAL.match(instance.cell):
                netlist.physical[instance.cell] = netlist.physical.get(instance.cell, 0) + 1
                continue
            if instance.name in netlist.instances:
                fail(f"{where}: instance {instance.name} appears twice")
            netlist.instances[instance.name] = instance
        else:
            fail(f"{where}: cannot read the statement starting '{' '.join(tokens[:6])}'")
    if not netlist.module:
        fail(f"{path}: no module found")
    if not ended:
        fail(f"{path}: no endmodule, the netlist looks truncated")
    if not netlist.instances:
        fail(f"{path}: module {netlist.module} has no cells")

    _connect(netlist, assigns)
    return netlist


def _connect(netlist, assigns):
    # Nets joined by an assign take one name
    alias = {}

    def find(bit):
        while bit in alias:
            bit = alias[bit]
        return bit

    for where, left, right in assigns:
        left_bits = _expression(left, netlist.widths, where)
        right_bits = _expression(right, netlist.widths, where)
        if len(left_bits) != len(right_bits):
            fail(f"{where}: an assign joins {len(left_bits)} bits to {len(right_bits)}")
        for first, second in zip(left_bits, right_bits):
            first, second = find(first), find(second)
            if first != second:
                if first.startswith("1'b"):
                    first, second = second, first
                alias[first] = second

    def add_driver(net, source, where):
        if net in netlist.driver and netlist.driver[net] != source:
            other = netlist.driver[net]
            fail(f"net {net} has two drivers, {other[0]}/{other[1]} and {source[0]}/{source[1]} ({where})")
        netlist.driver[net] = source

    for name, direction in netlist.ports.items():
        width = netlist.widths.get(name)
        for bit in _bus_bits(name, *width) if width else [name]:
            net = find(bit)
            netlist.port_nets[bit] = net
            if direction == "input":
                add_driver(net, (PORT, bit), "input port")
            else:
                netlist.loads.setdefault(net, []).append((PORT, bit))

    for instance in netlist.instances.values():
        for pin, bits in instance.pins.items():
            direction = pin_direction(instance.cell, pin)
            names = bit_pins(pin, len(bits))
            resolved = []
            for name, bit in zip(names, bits):
                net = find(bit)
                resolved.append(net)
                if net.startswith("1'b"):
                    if direction == "output":
                        fail(f"{instance.name}/{name} drives a constant")
                    add_driver(net, (CONSTANT, net), "constant")
                elif direction == "output":
                    add_driver(net, (instance.name, name), instance.name)
                else:
                    netlist.loads.setdefault(net, []).append((instance.name, name))
            instance.pins[pin] = resolved


def bit_pins(pin, count):
    # Pin names per bit, as the loads and drivers keep them
    if count == 1:
        return [pin]
    return [f"{pin}[{count - 1 - k}]" for k in range(count)]


def star(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def register_name(instance):
    # u_x.stage[1].data_q[3]$_DFF_P_ -> u_x.stage[*].data_q
    name = instance.split("$", 1)[0]
    return re.sub(r"(\[\*\])+$", "", star(name))


def module_path(name):
    name = star(name.split("$", 1)[0])
    return name.rsplit(".", 1)[0] if "." in name else ""
