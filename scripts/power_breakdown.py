#!/usr/bin/env python3
# Workload power by unit and class

import argparse
import re
from collections import Counter
from pathlib import Path

from flat_netlist import (CLOCK_GATE, MACROS, PHYSICAL, PORT, REGISTER, fail, pin_direction, progress, read_netlist,
                          run)
from signoff_run import read_figures, read_instances, read_macro_mw, run_file

TAG = "power breakdown"
CLASSES = ["clock", "sequential", "combinational", "macro"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
TOTAL_TOLERANCE_MW = 0.001
BLOCK_NOTE = re.compile(r"^each (\S+) counts with the (\S+) mW of its own run$")
PHYSICAL_UNIT = "fill and taps"
UNNAMED_UNIT = "unnamed (_N_)"


def unit_of(name, cell):
    if PHYSICAL.match(cell):
        return PHYSICAL_UNIT
    if "." in name:
        return re.split(r"[\[$]", name.split(".", 1)[0])[0]
    if cell in MACROS:
        return re.sub(r"\d+$", "*", name)
    if re.fullmatch(r"_\d+_", name):
        return UNNAMED_UNIT
    if "$" in name or "[" in name:
        return re.split(r"[\[$]", name)[0]
    match = re.match(r"load_slew|max_cap|max_length|divider_scan|[A-Za-z]+", name)
    return match.group(0) if match else name


def clock_cells(netlist, ports):
    # Cells that carry a clock: forward from the clock ports through every cell but registers and macros
    stack = []
    for port in ports:
        if port not in netlist.port_nets:
            fail(f"{netlist.path}: no port {port}")
        stack.append(netlist.port_nets[port])
    seen = set()
    cells = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads.get(net, []):
            if instance == PORT or instance in cells:
                continue
            cell = netlist.instances[instance].cell
            if cell in MACROS or (REGISTER.match(cell) and not CLOCK_GATE.match(cell)):
                continue
            if CLOCK_GATE.match(cell) and pin != "CLK":
                continue
            cells.add(instance)
            for output, nets in netlist.instances[instance].pins.items():
                if pin_direction(cell, output) == "output":
                    stack.extend(nets)
    return cells


def classify(netlist, clock):
    classes = {}
    for name, instance in netlist.instances.items():
        if instance.cell in MACROS:
            classes[name] = "macro"
        elif name in clock:
            classes[name] = "clock"
        elif REGISTER.match(instance.cell) or CLOCK_GATE.match(instance.cell):
            classes[name] = "sequential"
        else:
            classes[name] = "combinational"
    return classes


def signoff_groups(path, rows):
    # The sign-off's own class of each instance; the last GROUP line of an instance counts
    groups = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("GROUP "):
            fields = line.split()
            if len(fields) != 3:
                fail(f"{path}: cannot read '{line[:80]}'")
            groups[fields[2]] = fields[1]
    if not groups:
        fail(f"{path}: no GROUP lines")
    return {name: "macro" if row[0] in MACROS else groups.get(name, "combinational") for name, row in rows.items()}


def block_power(specs, notes):
    # Hardened blocks count with their own run's power; check that against the sign-off's notes
    blocks = {}
    for spec in specs:
        master, _, folder = spec.partition("=")
        if not folder:
            fail(f"--block {spec}: give MASTER=RUN_FOLDER")
        _, figures = read_figures(run_file(folder, "report.json"), ["power_mw"])
        blocks[master] = figures["power_mw"]
    noted = {}
    for note in notes:
        match = BLOCK_NOTE.match(note)
        if match:
            noted[match.group(1)] = match.group(2)
    for master, figure in noted.items():
        if master not in blocks:
            fail(f"the sign-off counts each {master} with {figure} mW of its own run: give --block {master}=RUN_FOLDER")
        if f"{blocks[master]:.4g}" != figure:
            fail(f"--block {master}: its run has {blocks[master]:.4g} mW, the sign-off counted {figure} mW")
    for master in blocks:
        if master not in noted:
            fail(f"--block {master}: the sign-off did not count {master} with its own run's power")
    return blocks


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(f"{cell:<{width}}" if k == 0 else f"{cell:>{width}}"
                         for k, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def mw(watts):
    return f"{watts * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Break a sign-off run's workload power down by unit and class.")
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("--netlist", help="netlist the table was made from (default: the run's layout/final.v)")
    parser.add_argument("--config", help="the run's sign-off configuration (for power.macro_mw)")
    parser.add_argument("--block", action="append", default=[],
                        help="MASTER=RUN_FOLDER: a hardened block counted with its own run's power")
    parser.add_argument("--clock-port", action="append", help="clock port (default: clk)")
    parser.add_argument("--out", help="also write the tables to this file")
    args = parser.parse_args()

    rows = read_instances(run_file(args.run, "power/instances.tsv"), TAG)
    report, figures = read_figures(run_file(args.run, "report.json"), FIGURES)
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    netlist_path = args.netlist or run_file(args.run, "layout/final.v")
    netlist = read_netlist(netlist_path, TAG)
    progress(TAG, f"read {len(netlist.instances):,} cells from {netlist_path}")

    # Match the netlist against the table
    missing = sorted(name for name in netlist.instances if name not in rows)
    unknown = sorted(name for name, row in rows.items() if name not in netlist.instances and not PHYSICAL.match(row[0]))
    if missing or unknown:
        fail(f"{len(missing)} cells of the netlist are not in the power table ({', '.join(missing[:3])}), "
             f"{len(unknown)} rows of the table are not in the netlist ({', '.join(unknown[:3])})")
    changed = sorted(name for name, instance in netlist.instances.items() if rows[name][0] != instance.cell)
    if changed:
        fail(f"{len(changed)} cells have another master in the power table, first {changed[0]}")

    # Additions that the sign-off makes per macro instance
    additions = block_power(args.block, notes)
    for master, milliwatts in (read_macro_mw(args.config) if args.config else {}).items():
        if master in additions:
            fail(f"{master} has both --block and power.macro_mw in {args.config}")
        additions[master] = milliwatts
    additions = {master: milliwatts / 1e3 for master, milliwatts in additions.items()}
    added = {name: additions.get(row[0], 0.0) for name, row in rows.items()}
    for master, watts in additions.items():
        count = sum(1 for row in rows.values() if row[0] == master)
        progress(TAG, f"the sign-off adds {watts * 1e3:.4f} mW to each of {count} {master}")
        if not count:
            fail(f"no instance of {master} in the power table")

    clock = clock_cells(netlist, args.clock_port or ["clk"])
    classes = classify(netlist, clock)
    # Fill and taps stand in the table but not in the netlist; like the sign-off, count them as combinational
    classes.update({name: "combinational" for name in rows if name not in classes})
    progress(TAG, f"{len(clock):,} cells carry a clock from {', '.join(args.clock_port or ['clk'])}")

    # Sums by unit and class
    units = {}
    by_class = {name: [0, 0.0, 0.0, 0.0, 0.0, 0.0] for name in CLASSES}
    for name, row in rows.items():
        _, internal, switching, leakage, total = row
        unit = units.setdefault(unit_of(name, row[0]), {"count": 0, "leakage": 0.0, **{k: 0.0 for k in CLASSES}})
        unit["count"] += 1
        unit[classes[name]] += total + added[name]
        unit["leakage"] += leakage
        sums = by_class[classes[name]]
        for k, value in enumerate((1, internal, switching, leakage, added[name], total + added[name])):
            sums[k] += value

    grand = sum(sum(unit[k] for k in CLASSES) for unit in units.values())
    order = sorted(units, key=lambda unit: (unit == PHYSICAL_UNIT, -sum(units[unit][k] for k in CLASSES), unit))
    unit_rows = []
    for unit in order:
        values = units[unit]
        total = sum(values[k] for k in CLASSES)
        unit_rows.append((unit, f"{values['count']:,}", *(mw(values[k]) for k in CLASSES), f"{values['leakage'] * 1e3:.4f}",
                          mw(total), f"{100.0 * total / grand:.1f}"))
    unit_rows.append(("all", f"{len(rows):,}", *(mw(by_class[k][5]) for k in CLASSES),
                      f"{sum(by_class[k][3] for k in CLASSES) * 1e3:.4f}", mw(grand), "100.0"))

    class_rows = []
    differences = []
    for name in CLASSES:
        count, internal, switching, leakage, extra, total = by_class[name]
        reported = figures[f"{name}_power_mw"]
        differences.append(total * 1e3 - reported)
        class_rows.append((name, f"{count:,}", mw(internal), mw(switching), mw(leakage), mw(extra), mw(total),
                           f"{reported:.3f}", f"{round(total * 1e3 - reported, 3) + 0.0:+.3f}"))
    parts = [sum(by_class[k][j] for k in CLASSES) for j in range(1, 6)]
    class_rows.append(("all", f"{len(rows):,}", *(mw(value) for value in parts), "", ""))
    part_rows = [(label, mw(value), f"{figures[key]:.3f}", f"{round(value * 1e3 - figures[key], 3) + 0.0:+.3f}")
                 for label, value, key in (("internal", parts[0], "internal_power_mw"),
                                           ("switching", parts[1], "switching_power_mw"),
                                           ("leakage", parts[2], "leakage_power_mw"),
                                           ("total with the additions", grand, "power_mw"))]

    # The sign-off's own classes, where its timer session listed them
    compare_lines = []
    clocks_log = Path(args.run) / "power" / "clocks.log"
    if clocks_log.is_file():
        theirs = signoff_groups(clocks_log, rows)
        moved = Counter((classes[name], theirs[name]) for name in rows if classes[name] != theirs[name])
        examples = {}
        for name in rows:
            key = (classes[name], theirs[name])
            if key in moved and key not in examples:
                examples[key] = name
        compare_lines.append(f"The sign-off's timer lists {sum(moved.values())} instances in another class than "
                             "here (power/clocks.log)." + ("" if moved else " The classes agree."))
        if moved:
            compare_lines.append("")
            compare_lines.append(simple_table(["here", "sign-off", "instances", "example"],
                                              [(mine, other, str(count), examples[(mine, other)])
                                               for (mine, other), count in sorted(moved.items())]))
    else:
        compare_lines.append(f"{clocks_log} is missing, so the classes were not compared instance by instance.")

    title = f"Workload power of {args.run}"
    text = "\n".join([
        title,
        "=" * len(title),
        "",
        f"The power of each instance is its row in the run's instance table, in mW, with what the sign-off adds "
        f"to each macro instance ({', '.join(f'{m} {w * 1e3:.4f} mW' for m, w in additions.items()) or 'nothing'}). "
        f"Clock cells are those that a clock from {', '.join(args.clock_port or ['clk'])} passes through in "
        f"{netlist_path}. Sequential cells are the other registers and clock gates. Leakage is part of every class.",
        "",
        "By unit",
        "-------",
        "",
        simple_table(["unit", "instances", *CLASSES, "leakage", "total", "share %"], unit_rows),
        "",
        "By class",
        "--------",
        "",
        simple_table(["class", "instances", "internal", "switching", "leakage", "added", "total", "report.json",
                      "difference"], class_rows),
        "",
        simple_table(["part", "sum", "report.json", "difference"], part_rows),
        "",
        *compare_lines,
        "",
    ])
    print()
    print(text, flush=True)
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
        progress(TAG, f"wrote {args.out}")

    worst = max(abs(value) for value in differences)
    if abs(grand * 1e3 - figures["power_mw"]) > TOTAL_TOLERANCE_MW:
        print(f"power_breakdown: FAIL, the total {grand * 1e3:.3f} mW is not the sign-off's power_mw "
              f"{figures['power_mw']:.3f} mW; an addition is missing or wrong", flush=True)
        return 1
    print(f"power_breakdown: total matches power_mw; largest class difference {worst:.3f} mW", flush=True)
    return 0


if __name__ == "__main__":
    run(main)
