#!/usr/bin/env python3
# Layout buffers of the top by repair class and driver

import argparse
import re
from collections import Counter

from flat_netlist import (BUFFER, CLOCK_GATE, CONSTANT, INVERTER, MACROS, PORT, REGISTER, fail, module_path,
                          progress, read_netlist, register_name, run, star)

TAG = "breakdown"

# Repair classes by instance name, first match wins
CLASSES = [
    ("setup", "rebuffer", r"rebuffer\d+"),
    ("setup", "split", r"split\d+"),
    ("remap", "remap", r"remap\d+"),
    ("electrical", "load_slew", r"load_slew\d+"),
    ("electrical", "max_length", r"max_length\d+"),
    ("electrical", "max_cap", r"max_cap\d+"),
    ("electrical", "wire", r"wire\d+"),
    ("hold", "hold", r"hold\d+"),
    ("port", "input", r"input\d+"),
    ("port", "output", r"output\d+"),
    ("clock", "clkbuf_sram", r"clkbuf_sram_\S+"),
    ("clock", "clkbuf_divider", r"clkbuf_divider_(hop|trim)_\d+"),
    ("clock", "clkbuf_tile_delay", r"clkbuf_tile_delay_\d+_\d+"),
    ("clock", "clkbuf", r"clkbuf_(leaf_)?\d+_\S+"),
    ("clock", "clkload", r"clkload\d+"),
    ("scan", "divider_scan", r"divider_scan\d+"),
]
CLASS_ORDER = ["setup", "electrical", "hold", "port", "clock", "scan", "remap", "unclassified"]
UNNAMED_LOGIC = "logic (synthesis name)"

# Synthesis names: numbered cells and the register and wrapper cells of the RTL
SYNTHESIS = re.compile(r"^(_\d+_|u_[\w.\[\]]+(\$[\w$]+)?)$")


def repair_class(name):
    for label, prefix, pattern in CLASSES:
        if re.fullmatch(pattern, name):
            return label, prefix
    if SYNTHESIS.match(name):
        return "synthesis", ""
    return "unclassified", re.sub(r"\d+$", "", name)


def is_repeater(cell):
    return bool(BUFFER.match(cell) or INVERTER.match(cell))


def load_label(netlist, instance, pin):
    if instance == PORT:
        return pin.split("[", 1)[0]
    cell = netlist.instances[instance].cell
    if cell in MACROS:
        return f"{re.sub(r'_[0-9]+$', '_*', star(instance))}/{pin.split('[', 1)[0]}"
    if REGISTER.match(cell):
        return f"{register_name(instance)}/{pin}"
    if CLOCK_GATE.match(cell):
        return f"clock gate/{pin}"
    return "logic"


def destinations(netlist, name):
    # Loads that the cell's output reaches through buffers and inverters
    labels = set()
    stack = [netlist.pin_net(name, "Y")]
    seen = set()
    while stack:
        net = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads.get(net, []):
            if instance != PORT and is_repeater(netlist.instances[instance].cell):
                stack.append(netlist.pin_net(instance, "Y"))
            else:
                labels.add(load_label(netlist, instance, pin))
    if not labels:
        return "no load"
    labels = sorted(labels)
    if len(labels) <= 3:
        return " and ".join(labels)
    return f"{', '.join(labels[:3])} and {len(labels) - 3} more"


def trace(netlist, net, cache):
    # Walk back through buffers and inverters to the first other driver.
    # CKINVDC cells are inverters too and are walked through.
    path = []
    clock_inverter = False
    while True:
        if net in cache:
            result = cache[net]
            clock_inverter = clock_inverter or result[3]
            break
        source = netlist.driver.get(net)
        if source is None:
            result = ("undriven", net, net, False)
            break
        instance, pin = source
        if instance == PORT:
            bus = pin.split("[", 1)[0]
            result = ("port", bus, bus, False)
            break
        if instance == CONSTANT:
            result = ("constant", net, net, False)
            break
        cell = netlist.instances[instance].cell
        if is_repeater(cell):
            if net in path:
                result = ("loop", star(instance), star(instance), False)
                break
            path.append(net)
            clock_inverter = clock_inverter or cell.startswith("CKINV")
            net = netlist.pin_net(instance, "A")
            if net is None:
                fail(f"{instance} ({cell}) has no input A")
            continue
        if cell in MACROS:
            group = load_label(netlist, instance, pin.split("[", 1)[0])
            result = ("macro", group, group, False)
        elif REGISTER.match(cell):
            register = register_name(instance)
            result = ("register", module_path(instance) or register, register, False)
        elif cell.startswith("TIE"):
            result = ("tie", cell.split("x", 1)[0], cell.split("x", 1)[0], False)
        else:
            kind = "clock gate" if CLOCK_GATE.match(cell) else "logic"
            group = module_path(instance) or UNNAMED_LOGIC
            result = (kind, group, group, False)
        break
    # Cache each net with whether a clock inverter lies between it and the driver
    behind = False
    for item in reversed(path):
        behind = behind or netlist.instances[netlist.driver[item][0]].cell.startswith("CKINV")
        cache[item] = result[:3] + (behind or result[3],)
    return result[:3] + (clock_inverter,)


def table(title, header, rows):
    lines = [title]
    widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    numeric = [all(isinstance(row[k], int) for row in rows) for k in range(len(header))]
    for row in [header] + rows:
        cells = []
        for k, value in enumerate(row):
            text = f"{value:,}" if isinstance(value, int) else str(value)
            cells.append(text.rjust(widths[k] + 2) if numeric[k] else text.ljust(widths[k]))
        lines.append("  " + "  ".join(cells).rstrip())
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Count the buffers and inverters that the layout added to "
                                                 "the top, by repair class and by the driver they buffer.")
    parser.add_argument("netlist", help="routed netlist of the top (6_final.v)")
    parser.add_argument("--synth", help="synthesized netlist, to check the names taken as synthesis")
    parser.add_argument("--tsv", help="write every added cell with its class and driver to this file")
    args = parser.parse_args()

    netlist = read_netlist(args.netlist, TAG)
    own = {name: instance for name, instance in netlist.instances.items() if instance.cell not in MACROS}
    macros = Counter(instance.cell for instance in netlist.instances.values() if instance.cell in MACROS)
    progress(TAG, f"read {len(own):,} cells, "
                  + ", ".join(f"{count} {cell}" for cell, count in sorted(macros.items()))
                  + f" and {sum(netlist.physical.values()):,} physical cells from {args.netlist}")

    # Classify the buffers and inverters by name
    repeaters = {name: instance for name, instance in own.items() if is_repeater(instance.cell)}
    classes = {name: repair_class(name) for name in repeaters}
    added = sorted(name for name, (label, _) in classes.items() if label != "synthesis")
    progress(TAG, f"{len(repeaters):,} buffers and inverters, {len(added):,} of them named by the layout")
    if not added:
        fail(f"{args.netlist}: no buffer or inverter with a layout name")

    # Trace each added cell to its driver
    cache = {}
    records = []
    through_clock_inverter = Counter()
    for name in added:
        instance = repeaters[name]
        net = netlist.pin_net(name, "A")
        if net is None:
            fail(f"{name} ({instance.cell}) has no input A")
        kind, group, source, clock_inverter = trace(netlist, net, cache)
        label, prefix = classes[name]
        records.append((name, instance.cell, label, prefix, kind, group, source))
        if clock_inverter:
            through_clock_inverter[(label, group)] += 1
    progress(TAG, f"traced {len(records):,} added cells to {len({record[6] for record in records}):,} drivers")

    # Class by driver group
    by_group = Counter((record[2], record[5], record[4]) for record in records)
    rows = [[label, group, kind, count] for (label, group, kind), count in
            sorted(by_group.items(), key=lambda item: (-item[1], item[0]))]
    print()
    print(table("Added buffers and inverters by repair class and driver group (registers at module instance)",
                ["class", "driver group", "kind", "cells"], rows))

    # Totals per class
    by_class = Counter(record[2] for record in records)
    by_prefix = Counter((record[2], record[3]) for record in records)
    rows = []
    for label in CLASS_ORDER:
        if by_class[label]:
            prefixes = ", ".join(f"{prefix} {count:,}" for (owner, prefix), count in sorted(by_prefix.items())
                                 if owner == label)
            rows.append([label, by_class[label], prefixes])
    rows.append(["all added", len(records), ""])
    print()
    print(table("Totals per class", ["class", "cells", "name prefixes"], rows))

    # Unnamed logic drivers by the load that the cell leads to
    unnamed = Counter((record[2], destinations(netlist, record[0])) for record in records
                      if record[5] == UNNAMED_LOGIC)
    if unnamed:
        rows = [[label, load, count] for (label, load), count in
                sorted(unnamed.items(), key=lambda item: (-item[1], item[0]))]
        print()
        print(table("Cells driven by logic whose synthesis name (_N_) holds no module, by the load they lead to",
                    ["class", "load (through buffers and inverters)", "cells"], rows))

    # Cells behind clock inverters
    print()
    groups = ", ".join(f"{label} {count:,} on {group}" for (label, group), count in through_clock_inverter.most_common())
    print(f"clock inverters: {sum(through_clock_inverter.values()):,} added cells reach their driver through a "
          f"CKINVDC inverter, which is traced through like INV: {groups or 'none'}")

    # Class by register or port
    by_source = Counter((record[2], record[6], record[4]) for record in records)
    rows = [[label, source, kind, count] for (label, source, kind), count in
            sorted(by_source.items(), key=lambda item: (-item[1], item[0])) if count >= 10]
    small = sum(count for count in by_source.values() if count < 10)
    print()
    print(table("Added cells by repair class and driver (register bus, port, macro pin; groups of 10 or more)",
                ["class", "driver", "kind", "cells"], rows))
    print(f"  {small:,} cells in groups under 10 are left out of this list")

    # Hold, setup and electrical cells by driver
    for label in ("hold", "setup", "electrical"):
        counts = Counter(record[6] for record in records if record[2] == label)
        text = ", ".join(f"{count:,} on {source}" for source, count in counts.most_common(8))
        rest = sum(counts.values()) - sum(count for _, count in counts.most_common(8))
        print()
        if not counts:
            print(f"{label}: no cells")
            continue
        print(f"{label}: {sum(counts.values()):,} cells: {text}" + (f", {rest:,} on others" if rest else ""))

    # Cell count of the top
    synthesis_repeaters = len(repeaters) - len(added)
    print()
    print(table("Own placed cells of the top (macros, taps, fillers and decaps left out)", ["cells", "count"], [
        ["buffers and inverters named by the layout", len(records)],
        ["buffers and inverters from synthesis", synthesis_repeaters],
        ["other cells", len(own) - len(repeaters)],
        ["own placed cells", len(own)],
    ]))

    unclassified = [record[0] for record in records if record[2] == "unclassified"]
    if unclassified:
        print()
        print(f"unclassified: {len(unclassified):,} cells fit no repair class: " + ", ".join(unclassified[:20]))
    problems = [record for record in records if record[4] in ("undriven", "loop")]
    if problems:
        print()
        print(f"{len(problems):,} cells trace to no driver: "
              + ", ".join(f"{record[0]} ({record[4]})" for record in problems[:20]))

    # Names against the synthesized netlist
    code = 0
    if args.synth:
        synthesized = read_netlist(args.synth, TAG)
        names = set(synthesized.instances)
        wrong_added = [name for name in added if name in names]
        wrong_synthesis = [name for name in repeaters if classes[name][0] == "synthesis" and name not in names]
        new_cells = Counter(re.sub(r"x\w*$", "", instance.cell.split("_ASAP7")[0])
                            for name, instance in own.items() if name not in names and not is_repeater(instance.cell))
        removed = [name for name in names if name not in netlist.instances]
        progress(TAG, f"read {len(synthesized.instances):,} cells from {args.synth}")
        print()
        print(f"synthesis check: {len(wrong_added):,} cells named as added are in the synthesized netlist, "
              f"{len(wrong_synthesis):,} cells named as synthesis are not")
        for name in (wrong_added + wrong_synthesis)[:20]:
            print(f"  {name} ({own[name].cell})")
        print("synthesis check: other cells that the layout added, by master: "
              + (", ".join(f"{cell} {count:,}" for cell, count in new_cells.most_common()) or "none"))
        print(f"synthesis check: {len(removed):,} synthesized cells are gone from the routed netlist")
        if wrong_added or wrong_synthesis:
            print("FAIL: the names do not tell layout cells from synthesis cells")
            code = 1

    if args.tsv:
        try:
            with open(args.tsv, "w") as handle:
                handle.write("instance\tcell\tclass\tprefix\tdriver_kind\tdriver_group\tdriver\n")
                for record in records:
                    handle.write("\t".join(record) + "\n")
        except OSError as error:
            fail(f"cannot write {args.tsv}: {error.strerror}")
        progress(TAG, f"wrote {len(records):,} cells to {args.tsv}")
    return code


if __name__ == "__main__":
    run(main)
