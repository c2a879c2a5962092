#!/usr/bin/env python3
# Damaged copies of layout outputs

import argparse
import os
import re
import sys


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)
    print(f"damage: wrote {path}", flush=True)


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        sys.exit(f"damage: no {name} section")
    return match


def pin_to_north(text):
    # Move the clock pin to the north edge.
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    top = die.group(4)
    pattern = re.compile(r"(- clk \+ NET clk .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )\w+", re.S)
    damaged, count = pattern.subn(lambda m: f"{m.group(1)}{m.group(2)} {top}{m.group(4)}S", text, count=1)
    if count != 1:
        sys.exit("damage: no placed clk pin")
    return damaged


def pin_layer(text):
    # Put one pass-through pin on M7.
    pattern = re.compile(r"(- dac_in_valid \+ NET dac_in_valid .*?\+ LAYER )(M\d)", re.S)
    damaged, count = pattern.subn(r"\1M7", text, count=1)
    if count != 1:
        sys.exit("damage: no dac_in_valid pin layer")
    return damaged


def broken_chain(text):
    # Take the scan input of one flop off its net.
    nets = section(text, "NETS")
    body = nets.group(1)
    match = re.search(r" \( (\S+) SI \)", body)
    if not match:
        sys.exit("damage: no SI connection")
    body = body[:match.start()] + body[match.end():]
    return text[:nets.start(1)] + body + text[nets.end(1):]


def plain_flop(text):
    # Turn one scan flop into a plain flop and drop its scan pins.
    components = section(text, "COMPONENTS")
    match = re.search(r"- (\S+) SDFHx(\d)_ASAP7_75t_(\w+) ", components.group(1))
    name = match.group(1)
    flop = components.group(1).replace(match.group(0), f"- {name} DFFHQNx{min(int(match.group(2)), 3)}_ASAP7_75t_{match.group(3)} ", 1)
    text = text[:components.start(1)] + flop + text[components.end(1):]
    nets = section(text, "NETS")
    escaped = re.escape(name)
    body = re.sub(rf" \( {escaped} (SI|SE) \)", "", nets.group(1))
    return text[:nets.start(1)] + body + text[nets.end(1):]


def overlap(text):
    # Place one standard cell on top of another.
    components = section(text, "COMPONENTS")
    placed = re.findall(r"- \S+ (?!TAPCELL)\S+ \+ PLACED \( (-?\d+) (-?\d+) \) (\w+) ;", components.group(1))
    x, y, orient = placed[0]
    body = components.group(1)
    pattern = re.compile(r"(- \S+ (?!TAPCELL)\S+ \+ PLACED \( )(-?\d+) (-?\d+)( \) )(\w+)( ;)")
    matches = list(pattern.finditer(body))
    target = matches[len(matches) // 2]
    body = body[:target.start()] + f"{target.group(1)}{x} {y}{target.group(4)}{orient}{target.group(6)}" + \
        body[target.end():]
    return text[:components.start(1)] + body + text[components.end(1):]


def supply(text):
    # Keep only the first-metal rails of the power net, so its rows fall apart.
    special = section(text, "SPECIALNETS")
    body = special.group(1)
    power = re.search(r"- VDD .*?;", body, re.S)
    lines = power.group(0).split("\n")
    routes = [re.sub(r"^\s*(\+ ROUTED|NEW) ", "", line).rstrip(" ;") for line in lines if re.match(r"^\s*(\+ ROUTED|NEW) ", line)]
    kept = [route for route in routes if route.startswith("M1 ")]
    if not kept or len(kept) == len(routes):
        sys.exit("damage: the power net has no rails and straps to tell apart")
    head = [line for line in lines if not re.match(r"^\s*(\+ ROUTED|NEW) ", line)]
    rebuilt = [head[0], "      + ROUTED " + kept[0]] + ["      NEW " + route for route in kept[1:]] + head[1:]
    net = "\n".join(rebuilt)
    if not net.rstrip().endswith(";"):
        net = net.rstrip() + " ;"
    body = body[:power.start()] + net + body[power.end():]
    return text[:special.start(1)] + body + text[special.end(1):]


def bad_query(sdc, out):
    # Source the real constraints, then name a pin that does not exist.
    return f"source {os.path.abspath(sdc)}\nset_false_path -to [get_pins no_such_register/D]\n"


def open_output(sdc, out):
    # Copy the constraints without the decision port budgets.
    folder = os.path.dirname(os.path.abspath(sdc))
    for name in os.listdir(folder):
        if name.endswith(".sdc"):
            text = read(os.path.join(folder, name))
            text = re.sub(r"^set_output_delay [^\n]*\$core_outputs\n", "", text, flags=re.M)
            write(os.path.join(os.path.dirname(out), name), text)
    return None


def slow_clock_tree(sdc, out):
    # Load the clock net of one flop in u_tile_5 heavily.
    netlist = os.environ.get("DAMAGE_TILE_NETLIST")
    if not netlist:
        sys.exit("damage: DAMAGE_TILE_NETLIST is not set")
    match = re.search(r"SDFH\w+\s+\S+\s*\([^;]*?\.CLK\(([^)\s]+)\s*\)", read(netlist), re.S)
    if not match:
        sys.exit(f"damage: no scan flop clock in {netlist}")
    net = match.group(1).lstrip("\\")
    return f"source {os.path.abspath(sdc)}\nset_load 300 [get_nets {{u_tile_5/{net}}}]\n"


def setup_margin(sdc, out):
    # Source the real constraints, then ask for more setup margin than any path has.
    return f"source {os.path.abspath(sdc)}\nset_clock_uncertainty -setup 5000 [all_clocks]\n"


def move_component(text, name, change):
    pattern = re.compile(rf"(- {name} \S+ (?:\+ \S+ )*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\w+)")
    damaged, count = pattern.subn(change, text, count=1)
    if count != 1:
        sys.exit(f"damage: no placed {name}")
    return damaged


def wide_channel(text):
    # Move u_tile_1 3 um east, which widens the channel after u_tile_0 past 12 um.
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    return move_component(text, "u_tile_1", lambda m: f"{m.group(1)}{int(m.group(2)) + 3 * units} {m.group(3)}"
                          f"{m.group(4)}{m.group(5)}")


def tile_orientation(text):
    # Turn u_tile_9 of the south row to R0.
    return move_component(text, "u_tile_9", lambda m: f"{m.group(1)}{m.group(2)} {m.group(3)}{m.group(4)}N")


def dense_setting(text):
    # Ask the floorplan for 70 % utilization.
    damaged, count = re.subn(r"^set utilization \S+", "set utilization 0.70", text, flags=re.M)
    if count != 1:
        sys.exit("damage: no utilization setting")
    return damaged


def fast_cells(text):
    # Make every standard cell an SLVT cell.
    components = section(text, "COMPONENTS")
    body = re.sub(r"_ASAP7_75t_(R|L) ", "_ASAP7_75t_SL ", components.group(1))
    return text[:components.start(1)] + body + text[components.end(1):]


def moved_site(text):
    # Move the site of the third register by 3 um and list a register that does not exist.
    lines = text.splitlines()
    if len(lines) < 4:
        sys.exit("damage: too few sites")
    fields = lines[3].split("\t")
    fields[1] = f"{float(fields[1]) + 3.0:.3f}"
    lines[3] = "\t".join(fields)
    lines.append("no_such_register[0]\t1.000\t1.000")
    return "\n".join(lines) + "\n"


def spare_rows():
    # Read the spare list that DAMAGE_SPARES names, as (cluster, instance, role) rows
    path = os.environ.get("DAMAGE_SPARES")
    if not path:
        sys.exit("damage: DAMAGE_SPARES is not set")
    rows = []
    for line in read(path).splitlines():
        fields = line.split("\t")
        if line.startswith("#") or fields[0] == "cluster" or len(fields) < 5:
            continue
        rows.append((fields[0], fields[2], fields[4]))
    if not rows:
        sys.exit(f"damage: {path} lists no spare")
    return rows


def cluster_members():
    cluster = os.environ.get("DAMAGE_CLUSTER")
    if not cluster:
        sys.exit("damage: DAMAGE_CLUSTER is not set")
    names = [name for owner, name, _ in spare_rows() if owner == cluster]
    if not names:
        sys.exit(f"damage: no cluster {cluster} in the spare list")
    return names


def drop_cluster(text):
    # Take out every cell of one spare cluster and its pins on nets.
    names = cluster_members()
    components = section(text, "COMPONENTS")
    body = components.group(1)
    for name in names:
        body, count = re.subn(rf"^\s*- {re.escape(name)} [^;]*;\n", "", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"damage: no component {name}")
    total = len(re.findall(r"^\s*- ", body, re.M))
    text = text[:components.start()] + f"COMPONENTS {total} ;\n" + body + text[components.end(1):]
    nets = section(text, "NETS")
    pattern = "|".join(re.escape(name) for name in names)
    body = re.sub(rf" \( (?:{pattern}) \S+ \)", "", nets.group(1))
    return text[:nets.start(1)] + body + text[nets.end(1):]


def drop_cluster_list(text):
    # Take the same cluster out of the spare list.
    names = set(cluster_members())
    lines = []
    for line in text.splitlines():
        fields = line.split("\t")
        if len(fields) < 3 or fields[2] not in names:
            lines.append(line)
    return "\n".join(lines) + "\n"


def spare_clock(text):
    # Move the clock pin of the first listed spare flop onto the clock net of a chain flop.
    flops = [name for _, name, kind in spare_rows() if kind == "flop"]
    if not flops:
        sys.exit("damage: the spare list has no flop")
    spare = flops[0]
    nets = section(text, "NETS")
    body = nets.group(1)
    body, count = re.subn(rf" \( {re.escape(spare)} CLK \)", "", body, count=1)
    if count != 1:
        sys.exit(f"damage: {spare}/CLK is on no net")
    spares = {name for _, name, _ in spare_rows()}
    pin = next((match for match in re.finditer(r"\( (\S+) CLK \)", body)
                if match.group(1).replace("\\", "") not in spares), None)
    if pin is None:
        sys.exit("damage: no flop clock pin on a net")
    clock = list(re.finditer(r"^\s*- (\S+)", body[:pin.start()], re.M))[-1]
    body = body[:clock.end(1)] + f" ( {spare} CLK )" + body[clock.end(1):]
    print(f"damage: {spare}/CLK moved to {clock.group(1)}", flush=True)
    return text[:nets.start(1)] + body + text[nets.end(1):]


def inverted_gate_enable(text):
    # Make the inverter that drives the SE pins of clock gates a buffer, so that the gates take scan_en inverted.
    components = section(text, "COMPONENTS")
    cells = dict(re.findall(r"^\s*- (\S+) (\S+) ", components.group(1), re.M))
    for net in re.finditer(r"^\s*- \S+ (.*?);", section(text, "NETS").group(1), re.M | re.S):
        pins = re.findall(r"\( (\S+) (\S+) \)", net.group(1))
        gates = [name for name, pin in pins if pin == "SE" and cells.get(name, "").startswith("ICG")]
        drivers = [name for name, pin in pins if pin == "Y" and re.match(r"^INVx\d+_", cells.get(name, ""))]
        if gates and drivers:
            break
    else:
        sys.exit("damage: no clock gate SE driven by an inverter")
    driver = drivers[0]
    cell = cells[driver]
    buffer = re.sub(r"^INVx\d+", "BUFx2", cell)
    body, count = re.subn(rf"^(\s*- {re.escape(driver)} ){re.escape(cell)} ", rf"\g<1>{buffer} ", components.group(1),
                          count=1, flags=re.M)
    if count != 1:
        sys.exit(f"damage: no component {driver}")
    print(f"damage: {driver} {cell} made {buffer}, before the SE pins of {len(gates)} clock gates", flush=True)
    return text[:components.start(1)] + body + text[components.end(1):]


DEF_FAULTS = {"dense_setting": dense_setting, "wide_channel": wide_channel, "tile_orientation": tile_orientation, "fast_cells": fast_cells, "moved_site": moved_site, "pin_north": pin_to_north, "pin_layer": pin_layer, "broken_chain": broken_chain,
              "plain_flop": plain_flop, "overlap": overlap, "supply": supply, "drop_cluster": drop_cluster,
              "drop_cluster_list": drop_cluster_list, "spare_clock": spare_clock,
              "inverted_gate_enable": inverted_gate_enable}
SDC_FAULTS = {"bad_query": bad_query, "open_output": open_output, "slow_clock_tree": slow_clock_tree,
              "setup_margin": setup_margin}


def main():
    parser = argparse.ArgumentParser(description="Write a damaged copy of a DEF or of the constraints.")
    parser.add_argument("fault", choices=sorted(DEF_FAULTS) + sorted(SDC_FAULTS))
    parser.add_argument("source")
    parser.add_argument("out")
    args = parser.parse_args()
    if args.fault in DEF_FAULTS:
        write(args.out, DEF_FAULTS[args.fault](read(args.source)))
        return
    text = SDC_FAULTS[args.fault](args.source, args.out)
    if text is not None:
        write(args.out, text)


if __name__ == "__main__":
    main()
