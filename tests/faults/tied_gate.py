#!/usr/bin/env python3
# SRAM clock gate with its enable tied high

import argparse
import math
import os
import re
import sys

# Use the netlist reader of scripts/
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))

from flat_netlist import BUFFER, CLOCK_GATE, INVERTER, PORT, fail, progress, read_netlist, run  # noqa: E402

TAG = "tied gate"


def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
    if match is None:
        fail(f"{path}: no {name} section")
    return match


def find_gate(netlist, pin):
    # Walk back from the SRAM clock pin through buffers to its clock gate
    instance, _, port = pin.rpartition(".")
    if instance not in netlist.instances:
        fail(f"{netlist.path}: no instance {instance}")
    net = netlist.pin_net(instance, port)
    while net is not None:
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == PORT:
            break
        cell = netlist.instances[driver[0]].cell
        if CLOCK_GATE.match(cell) and driver[1] == "GCLK":
            return driver[0]
        if not (BUFFER.match(cell) or INVERTER.match(cell)):
            break
        net = netlist.pin_net(driver[0], "A")
    fail(f"{netlist.path}: {pin} is not driven by a clock gate")


def placements(text, path):
    # Component origins by plain name
    components = section(text, "COMPONENTS", path).group(1)
    places = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components, re.M):
        places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    return places


def main():
    parser = argparse.ArgumentParser(description="Tie the enable of one SRAM clock gate to a spare tie-high cell.")
    parser.add_argument("--def", dest="def_in", required=True, help="final DEF of the top")
    parser.add_argument("--netlist", required=True, help="final netlist of the top")
    parser.add_argument("--pin", default="u_beat_ring.bank[0].u_even.u_macro.rclk",
                        help="SRAM clock pin whose gate is damaged")
    parser.add_argument("--gate", help="damage this clock gate instead of the one found from --pin")
    parser.add_argument("--out-def", required=True)
    parser.add_argument("--out-netlist", required=True)
    args = parser.parse_args()

    netlist = read_netlist(args.netlist, TAG)
    gate = args.gate or find_gate(netlist, args.pin)
    if gate not in netlist.instances or not CLOCK_GATE.match(netlist.instances[gate].cell):
        fail(f"{args.netlist}: {gate} is not a clock gate")
    enable = netlist.pin_net(gate, "ENA")
    if enable is None:
        fail(f"{args.netlist}: {gate} has no single net on ENA")
    progress(TAG, f"clock gate {gate} ({netlist.instances[gate].cell}), ENA on net {enable}")

    try:
        with open(args.def_in) as handle:
            layout = handle.read()
    except OSError as error:
        fail(f"cannot read {args.def_in}: {error.strerror}")
    places = placements(layout, args.def_in)
    if gate not in places:
        fail(f"{args.def_in}: {gate} is not placed")

    # Choose the nearest spare tie-high cell whose output drives nothing yet
    spares = []
    for name, instance in netlist.instances.items():
        if not (name.startswith("spare_") and instance.cell.startswith("TIEHI")):
            continue
        high = netlist.pin_net(name, "H")
        if high is None or netlist.loads.get(high) or name not in places:
            continue
        spares.append((math.dist(places[name], places[gate]), name, high))
    if not spares:
        fail(f"{args.netlist}: no unused spare tie-high cell")
    distance, tie, high = min(spares)
    progress(TAG, f"spare {tie} on net {high}, {distance / 1000.0:.1f} um from the gate")

    # Move ENA to the tie net in the netlist
    try:
        with open(args.netlist) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {args.netlist}: {error.strerror}")
    start = re.search(rf"^\s*\S+\s+{re.escape(verilog_name(gate))}\s*\(", text, re.M)
    if start is None:
        fail(f"{args.netlist}: cannot find the statement of {gate}")
    end = text.index(";", start.end())
    statement, count = re.subn(r"\.ENA\s*\([^)]*\)", lambda _: f".ENA({verilog_name(high)})", text[start.start():end])
    if count != 1:
        fail(f"{args.netlist}: {gate} has {count} ENA connections")
    text = text[:start.start()] + statement + text[end:]

    # Move ENA to the tie net in the layout. The old net keeps its wires to the
    # pin and the tie net gets none, so the layout is fit for the power step only.
    nets = section(layout, "NETS", args.def_in)
    body = nets.group(1)
    connection = f"( {def_name(gate)} ENA )"
    if body.count(connection) != 1:
        fail(f"{args.def_in}: '{connection}' appears {body.count(connection)} times in NETS")
    body = re.sub(r" ?" + re.escape(connection), "", body, count=1)
    driver = f"- {def_name(high)} ( {def_name(tie)} H )"
    if body.count(driver) != 1:
        fail(f"{args.def_in}: no net entry '{driver}'")
    body = body.replace(driver, f"{driver} {connection}", 1)
    layout = layout[:nets.start(1)] + body + layout[nets.end(1):]

    for path, content in ((args.out_def, layout), (args.out_netlist, text)):
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
        with open(path, "w") as handle:
            handle.write(content)
        progress(TAG, f"wrote {path}")

    # Read the damaged netlist back
    damaged = read_netlist(args.out_netlist, TAG)
    if damaged.pin_net(gate, "ENA") != high or damaged.driver.get(high) != (tie, "H"):
        fail(f"{args.out_netlist}: ENA of {gate} is not on {high}")
    progress(TAG, f"ENA of {gate} now on {high}, driven by {tie}; the old net {enable} keeps its other pins")
    return 0


if __name__ == "__main__":
    run(main)
