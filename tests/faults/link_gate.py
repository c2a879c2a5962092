#!/usr/bin/env python3
# Gated scan link in a copy of the routed tile

import argparse
import os
import re
import sys

GATE = "link_gate"
GATE_OUTPUT = "link_gate_y"
LINK_CELL = re.compile(r"^(HB|BUF)")
STATEMENT = re.compile(r"^    - (\S+) (.*?);$", re.M | re.S)
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
IDENTIFIER = re.compile(r"[A-Za-z_][\w$]*")


def stop(message):
    sys.exit(f"link_gate: {message}")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")


def write(path, text):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)
    print(f"link_gate: wrote {path}", flush=True)


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        stop(f"no {name} section")
    return match


def plain(name):
    return name.replace("\\", "")


def connections(body):
    # Pins come before the first '+', routing after it
    head = re.split(r"\s\+\s", body, maxsplit=1)[0]
    return CONNECTION.findall(head)


class Layout:
    def __init__(self, text):
        self.cells = {}
        self.places = {}
        for match in STATEMENT.finditer(section(text, "COMPONENTS").group(2)):
            name, body = match.groups()
            self.cells[name] = body.split()[0]
            placement = PLACEMENT.search(body)
            if placement:
                self.places[name] = placement.groups()
        self.loads = {}
        self.pin_net = {}
        for match in STATEMENT.finditer(section(text, "NETS").group(2)):
            net, body = match.groups()
            self.loads[net] = []
            for instance, pin in connections(body):
                self.pin_net[(instance, pin)] = net
                self.loads[net].append((instance, pin))

    def link(self, net, depth=0):
        # Follow the QN net through hold cells and buffers to the next SI
        if depth > 16:
            return None
        for instance, pin in self.loads.get(net, []):
            cell = self.cells.get(instance, "")
            if pin == "SI" and cell.startswith("SDFH"):
                return [(instance, pin)]
            if pin == "A" and LINK_CELL.match(cell) and (instance, "Y") in self.pin_net:
                rest = self.link(self.pin_net[(instance, "Y")], depth + 1)
                if rest:
                    return [(instance, pin)] + rest
        return None


def choose_link(layout, wanted):
    flops = sorted((name for name, cell in layout.cells.items() if cell.startswith("SDFH")), key=plain)
    if wanted:
        flops = [name for name in flops if plain(name) == plain(wanted)]
        if not flops:
            stop(f"no scan flop {wanted}")
    for flop in flops:
        net = layout.pin_net.get((flop, "QN"))
        path = layout.link(net) if net else None
        if not path:
            continue
        # Without a named flop, take the first link that has hold cells, so that the gate sits before them
        if wanted or len(path) > 1:
            return flop, net, path
    if wanted:
        stop(f"{wanted} reaches no SI from its QN through buffers and hold cells alone")
    stop("no flop reaches the next SI through hold cells")


def gate_def(text, layout, flop, net, path, other, cell):
    load, load_pin = path[0]
    target = path[-1][0]
    if other not in layout.loads:
        stop(f"no net {other} in the DEF")
    if other == net:
        stop(f"{other} is the link net itself")
    if GATE in layout.cells or GATE_OUTPUT in layout.loads:
        stop(f"the DEF already has {GATE} or {GATE_OUTPUT}")
    x, y, orient = layout.places[target]

    # Place the gate on the SI flop. The copy overlaps there, which the floorplan check does not look at.
    components = section(text, "COMPONENTS")
    body = components.group(2) + f"    - {GATE} {cell} + PLACED ( {x} {y} ) {orient} ;\n"
    text = (text[:components.start(1)] + str(int(components.group(1)) + 1) + text[components.end(1):components.start(2)]
            + body + text[components.end(2):])

    # Move the link load onto the gate output and join the gate inputs
    nets = section(text, "NETS")

    def edit(match):
        name, statement = match.groups()
        if name == net:
            old = f"( {load} {load_pin} )"
            if statement.count(old) != 1:
                stop(f"net {net} does not hold {old} once")
            statement = statement.replace(old, f"( {GATE} A )")
        elif name == other:
            statement = f"( {GATE} B ) " + statement
        return f"    - {name} {statement};"

    body = STATEMENT.sub(edit, nets.group(2))
    body += f"    - {GATE_OUTPUT} ( {GATE} Y ) ( {load} {load_pin} ) + USE SIGNAL ;\n"
    return (text[:nets.start(1)] + str(int(nets.group(1)) + 1) + text[nets.end(1):nets.start(2)] + body
            + text[nets.end(2):])


def verilog_name(name):
    name = plain(name)
    return name if IDENTIFIER.fullmatch(name) else f"\\{name} "


def instance_statement(text, name):
    matches = list(re.finditer(rf"^ \S+ {re.escape(verilog_name(name))}\s*\((.*?)\);$", text, re.M | re.S))
    if len(matches) != 1:
        stop(f"the netlist has {len(matches)} instances named {plain(name)}")
    return matches[0]


def gate_verilog(text, flop, path, other, cell):
    load, load_pin = path[0]
    if text.count("endmodule") != 1:
        stop("the netlist must hold one module")
    if not IDENTIFIER.fullmatch(other) or not re.search(rf"^ (?:input|wire) {other};$", text, re.M):
        stop(f"no plain wire or input {other} in the netlist")
    if re.search(rf"\b{GATE}\b|\b{GATE_OUTPUT}\b", text):
        stop(f"the netlist already has {GATE} or {GATE_OUTPUT}")

    # Find the link net in the load and check it against the QN of the flop
    statement = instance_statement(text, load)
    pins = re.findall(rf"\.{load_pin}\(([^()]*)\)", statement.group(0))
    if len(pins) != 1:
        stop(f"{plain(load)} has no single {load_pin} connection")
    link = pins[0]
    if f".QN({link})" not in instance_statement(text, flop).group(0):
        stop(f"{plain(flop)}/QN is not on {link}, which feeds {plain(load)}/{load_pin}")

    # Move the load onto the gate output and add the gate
    moved = statement.group(0).replace(f".{load_pin}({link})", f".{load_pin}({GATE_OUTPUT})")
    text = text[:statement.start()] + moved + text[statement.end():]
    wires = list(re.finditer(r"^ wire .*;$", text, re.M))
    if not wires:
        stop("the netlist declares no wires")
    text = text[:wires[-1].end()] + f"\n wire {GATE_OUTPUT};" + text[wires[-1].end():]
    gate = f" {cell} {GATE} (.A({link}),\n    .B({other}),\n    .Y({GATE_OUTPUT}));\n"
    return text.replace("endmodule", gate + "endmodule")


def main():
    parser = argparse.ArgumentParser(description="Put one two-input gate into a scan link of a copy of the tile.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed tile DEF, read only")
    parser.add_argument("--out", help="the gated DEF copy")
    parser.add_argument("--other-net", required=True, help="net of the gate's B input (scan_en, test_mode)")
    parser.add_argument("--flop", help="the flop whose QN starts the link (default: the first by name whose "
                        "link has hold cells)")
    parser.add_argument("--cell", default="AND2x2_ASAP7_75t_R")
    parser.add_argument("--netlist", help="the tile netlist of the same layout, read only")
    parser.add_argument("--netlist-out", help="the gated netlist copy")
    args = parser.parse_args()
    if bool(args.netlist) != bool(args.netlist_out):
        stop("give --netlist and --netlist-out together")
    if not args.out and not args.netlist_out:
        stop("give --out, --netlist-out or both")
    for source, copy in ((args.def_file, args.out), (args.netlist, args.netlist_out)):
        if source and copy and os.path.abspath(source) == os.path.abspath(copy):
            stop(f"{copy} would overwrite its source")

    text = read(args.def_file)
    layout = Layout(text)
    print(f"link_gate: read {len(layout.cells)} components and {len(layout.loads)} nets from {args.def_file}",
          flush=True)
    flop, net, path = choose_link(layout, args.flop)
    holds = ", ".join(f"{plain(instance)} ({layout.cells[instance]})" for instance, _ in path[:-1]) or "none"
    print(f"link_gate: {args.cell} {GATE} between {plain(flop)}/QN on net {plain(net)} and "
          f"{plain(path[-1][0])}/SI, hold cells after it {holds}, B on net {args.other_net}", flush=True)
    gated = gate_def(text, layout, flop, net, path, args.other_net, args.cell)
    if args.out:
        write(args.out, gated)

    if args.netlist:
        write(args.netlist_out, gate_verilog(read(args.netlist), flop, path, args.other_net, args.cell))
    return 0


if __name__ == "__main__":
    sys.exit(main())
