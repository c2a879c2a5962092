#!/usr/bin/env python3
# Power of the top's own clock network

import argparse
import re
from collections import Counter

from flat_netlist import (BUFFER, CLOCK_GATE, INVERTER, MACROS, PHYSICAL, PORT, REGISTER, fail, progress,
                          read_netlist, run)

TAG = "clock power"
CLOCK_PORT = "clk"
DIVIDER = re.compile(r"(^|\.)axi_divider_q(\$.*)?$")
CLOCK_MUX = re.compile(r"\.u_axi_clock_mux\.u_mux$")
CLOCK_PINS = {"rxdsp_tile": {"clk"}, "fakeregfile_128x64": {"rclk", "wclk"}}
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def find_one(netlist, pattern, what):
    names = [name for name in netlist.instances if pattern.search(name)]
    if len(names) != 1:
        fail(f"{netlist.path}: expected one {what}, found {len(names)}: {', '.join(names[:4])}")
    return names[0]


def clock_network(netlist):
    # Walk forward from clk and from the divider's outputs, through buffers,
    # inverters, clock gates and the clock mux, to the clock pins.
    divider = find_one(netlist, DIVIDER, "axi_clk divider register")
    mux = find_one(netlist, CLOCK_MUX, "clock mux cell")
    if netlist.ports.get(CLOCK_PORT) != "input" or CLOCK_PORT not in netlist.port_nets:
        fail(f"{netlist.path}: no one-bit input port {CLOCK_PORT}")

    network = {}
    sinks = Counter()
    stops = []
    stack = [(netlist.port_nets[CLOCK_PORT], "clk")]
    for pin in ("Q", "QN"):
        net = netlist.pin_net(divider, pin)
        if net is not None:
            stack.append((net, "axi_clk"))
    if len(stack) == 1:
        fail(f"{divider} has no output connected")
    seen = set()
    outputs = {}
    while stack:
        net, domain = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads.get(net, []):
            if instance == PORT:
                stops.append((net, "port", pin, ""))
                continue
            cell = netlist.instances[instance].cell
            if (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                role, output, next_domain = "buffer" if BUFFER.match(cell) else "inverter", "Y", domain
            elif CLOCK_GATE.match(cell) and pin == "CLK":
                role, output, next_domain = "clock gate", "GCLK", domain
            elif instance == mux and pin in ("A1", "B1"):
                role, output, next_domain = "clock mux", "Y", "axi_clk"
            elif REGISTER.match(cell) and pin == "CLK":
                gated = "gated " if domain.endswith("gated") else ""
                sinks[(domain.replace(" gated", ""), f"{gated}register clock pins")] += 1
                continue
            elif pin in CLOCK_PINS.get(cell, ()):
                sinks[(domain.replace(" gated", ""), f"{cell} clock pins")] += 1
                continue
            else:
                stops.append((net, instance, pin, cell))
                continue
            network[instance] = role
            outputs.setdefault(instance, [])
            out_net = netlist.pin_net(instance, output)
            if out_net is None:
                stops.append((net, instance, f"{output} unconnected", cell))
                continue
            outputs[instance].append(out_net)
            if role == "clock gate" and not next_domain.endswith("gated"):
                next_domain += " gated"
            stack.append((out_net, next_domain))
    return divider, mux, network, outputs, sinks, stops


def reaching_clock_pins(netlist, network, outputs):
    # Keep the cells whose output leads to a clock pin
    memo = {}

    def leads(instance, trail):
        if instance in memo:
            return memo[instance]
        if instance in trail:
            return False
        trail.add(instance)
        found = False
        for net in outputs.get(instance, []):
            for load, pin in netlist.loads.get(net, []):
                if load == PORT:
                    continue
                cell = netlist.instances[load].cell
                if load in network and pin in ("A", "CLK", "A1", "B1"):
                    found = found or leads(load, trail)
                elif (REGISTER.match(cell) and pin == "CLK") or pin in CLOCK_PINS.get(cell, ()):
                    found = True
        memo[instance] = found
        return found

    return {name for name in network if leads(name, set())}


def read_power(path):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    rows = {}
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{path}: header is '{' '.join(header)}', expected '{' '.join(HEADER)}'")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                fail(f"{path}:{number}: {len(fields)} columns, expected {len(HEADER)}")
            try:
                values = tuple(float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: a power value is not a number")
            if fields[0] in rows:
                fail(f"{path}:{number}: instance {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], values)
            if number % 500000 == 0:
                progress(TAG, f"read {number:,} lines of {path}")
    if not rows:
        fail(f"{path}: no instances")
    return rows


def total(rows, names):
    sums = [0.0] * 4
    for name in names:
        for k, value in enumerate(rows[name][1]):
            sums[k] += value
    return sums


def power_line(label, count, sums, reference=None):
    text = f"  {label:<48} {count:>10,}" + "".join(f" {value * 1e3:>10.3f}" for value in sums)
    if reference:
        text += f" {100.0 * sums[3] / reference:>8.1f} %"
    return text


def main():
    parser = argparse.ArgumentParser(description="Sum the sign-off power of the top's own clock network.")
    parser.add_argument("netlist", help="routed netlist of the top (6_final.v)")
    parser.add_argument("instances", help="per-instance power of the flat design (instances.tsv)")
    args = parser.parse_args()

    netlist = read_netlist(args.netlist, TAG)
    own = {name: instance.cell for name, instance in netlist.instances.items() if instance.cell not in MACROS}
    progress(TAG, f"read {len(own):,} own cells and {len(netlist.instances) - len(own)} macros from {args.netlist}")

    divider, mux, network, outputs, sinks, stops = clock_network(netlist)
    kept = reaching_clock_pins(netlist, network, outputs)
    left_out = sorted(set(network) - kept)
    network = {name: role for name, role in network.items() if name in kept}
    if not network or not sinks:
        fail(f"{args.netlist}: no clock network found from port {CLOCK_PORT}")
    progress(TAG, f"clock network of {len(network):,} cells reaching {sum(sinks.values()):,} clock pins")

    rows = read_power(args.instances)
    top_rows = {name for name in rows if "/" not in name}
    progress(TAG, f"read {len(rows):,} instances, {len(top_rows):,} at the top level, from {args.instances}")

    # Match the netlist against the power table
    missing = sorted(name for name in network if name not in rows)
    wrong_cell = sorted(name for name in network if name in rows and rows[name][0] != netlist.instances[name].cell)
    own_missing = sorted(name for name in own if name not in rows)
    macro_missing = sorted(name for name, instance in netlist.instances.items()
                           if instance.cell == "fakeregfile_128x64" and name not in rows)
    physical_rows = {name for name in top_rows if PHYSICAL.match(rows[name][0])}
    extra = sorted(name for name in top_rows - physical_rows if name not in netlist.instances)
    netlist_physical = sum(netlist.physical.values())

    # Clock network by master
    print()
    print(f"Clock network of the top: from port {CLOCK_PORT} and from the divider {divider},")
    print(f"through buffers, inverters, clock gates and the clock mux {mux}, to register, SRAM and tile clock pins")
    print(f"  {'master':<28} {'role':<12} {'cells':>7}")
    masters = Counter((netlist.instances[name].cell, role) for name, role in network.items())
    for (cell, role), count in sorted(masters.items(), key=lambda item: (-item[1], item[0])):
        print(f"  {cell:<28} {role:<12} {count:>7,}")
    print(f"  {'all':<28} {'':<12} {len(network):>7,}")

    print()
    print("Clock pins reached")
    for (domain, kind), count in sorted(sinks.items()):
        print(f"  {domain:<8} {kind:<36} {count:>7,}")

    if left_out:
        print()
        print(f"Left out: {len(left_out)} cells on a clock net whose output reaches no clock pin")
        for name in left_out:
            loads = [f"{load}/{pin}" for net in outputs.get(name, []) for load, pin in netlist.loads.get(net, [])]
            print(f"  {name} ({netlist.instances[name].cell}) drives {', '.join(loads[:3])}")
    if stops:
        kinds = Counter((cell.split("_ASAP7")[0] if cell else "port", pin) for _, _, pin, cell in stops)
        print()
        print(f"Clock nets also reach {len(stops)} pins that are not clock pins, where the walk stops: "
              + ", ".join(f"{cell}/{pin} {count}" for (cell, pin), count in sorted(kinds.items())))

    # Power sums
    registers = [name for name, cell in own.items() if REGISTER.match(cell) and name in rows]
    srams = [name for name, instance in netlist.instances.items()
             if instance.cell == "fakeregfile_128x64" and name in rows]
    own_cells = [name for name in own if name in rows]
    tiles = [name for name, instance in netlist.instances.items() if instance.cell == "rxdsp_tile" and name in rows]
    inside = [name for name in rows if "/" in name]
    top_sum = total(rows, top_rows)
    all_sum = total(rows, rows)
    print()
    print("Sign-off power (mW); share is of the top-level total")
    print(f"  {'group':<48} {'instances':>10} {'internal':>10} {'switching':>10} {'leakage':>10} {'total':>10}"
          f" {'share':>10}")
    print(power_line("clock network of the top", len(network), total(rows, [n for n in network if n in rows]),
                     top_sum[3]))
    print(power_line("own registers (SDFH*/DFF*) with their clock pins", len(registers), total(rows, registers),
                     top_sum[3]))
    print(power_line("own standard cells, clock network included", len(own_cells), total(rows, own_cells),
                     top_sum[3]))
    print(power_line("SRAM macros", len(srams), total(rows, srams), top_sum[3]))
    print(power_line("all top-level instances", len(top_rows), top_sum, top_sum[3]))
    print(power_line("tile instances as blocks (u_tile_N)", len(tiles), total(rows, tiles), top_sum[3]))
    print(power_line("cells inside the tiles (u_tile_N/...)", len(inside), total(rows, inside)))
    print(power_line("all instances", len(rows), all_sum))
    if not missing:
        clock = total(rows, network)[3]
        print(f"  clock network share: {100.0 * clock / total(rows, own_cells)[3]:.1f} % of the own standard cells, "
              f"{100.0 * clock / all_sum[3]:.1f} % of all instances")
    if not inside:
        print(f"  note: the power table holds no cell inside the tiles, and its {len(tiles)} tile rows sum to "
              f"{total(rows, tiles)[3] * 1e3:.3f} mW, so every total here leaves out the tiles' own power")

    # What could not be matched
    print()
    print(f"match: {len(missing)} clock network cells missing from the power table, "
          f"{len(wrong_cell)} with another master there")
    print(f"match: {len(own_missing)} own cells and {len(macro_missing)} SRAMs of the netlist missing from the "
          f"power table")
    print(f"match: {len(extra)} top-level power rows of cells that are not in the netlist"
          + (": " + ", ".join(extra[:10]) if extra else ""))
    print(f"match: {len(physical_rows):,} physical rows at the top level, {netlist_physical:,} physical cells "
          "in the netlist")
    for name in sorted(set(missing + wrong_cell + own_missing))[:20]:
        print(f"  {name} ({netlist.instances[name].cell}, power table: {rows[name][0] if name in rows else '-'})")
    if missing or wrong_cell:
        print("FAIL: the clock network does not match the power table")
        return 1
    return 0


if __name__ == "__main__":
    run(main)
