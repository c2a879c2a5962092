#!/usr/bin/env python3
# Port timing of two tile views

import argparse
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

TAG = "views ports"
CELL = "rxdsp_tile"
CLOCK = "clk"

# Port groups of the tile, each with its direction. Every other pin but the
# clock stops the comparison, so a new port cannot slip through unjudged.
PORT_GROUPS = [
    ("beat_data", "input", r"beat_data\[\d+\]"),
    ("beat_valid, beat_first", "input", r"beat_(valid|first)"),
    ("coef_*", "input", r"coef_\w+?(\[\d+\])?"),
    ("rst_n", "input", r"rst_n"),
    ("dac_in_*", "input", r"dac_in_\w+?(\[\d+\])?"),
    ("scan_in, scan_en, test_mode", "input", r"scan_in(\[\d+\])?|scan_en|test_mode"),
    ("dec_*", "output", r"dec_\w+?(\[\d+\])?"),
    ("dac_out_*", "output", r"dac_out_\w+?(\[\d+\])?"),
    ("scan_out", "output", r"scan_out(\[\d+\])?"),
]
INPUT_CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
FIGURES = {"input": ("setup", "hold"), "output": ("max delay", "min delay")}
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")
DELAY_TABLES = ("cell_rise", "cell_fall")
INSERTION = {"min_clock_tree_path": "early", "max_clock_tree_path": "late"}
TIME_UNITS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}
CAPACITANCE_UNITS = {"ff": 1.0, "pf": 1000.0}

TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"]+))')


class ViewError(Exception):
    pass


def progress(message):
    print(f"{TAG}: {message}", flush=True)


@dataclass
class Group:
    kind: str
    arguments: list
    line: int
    simple: dict = field(default_factory=dict)
    complex: list = field(default_factory=list)
    groups: list = field(default_factory=list)

    def value(self, name, default=None):
        return self.simple.get(name, default)

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if len(text) >= 2 and text[0] == '"' and text[-1] == '"' else text


def tokenize(text, path):
    # Drop comments and line continuations, keep line numbers
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None or match.end() == position:
            if text[position:].strip() == "":
                break
            raise ViewError(f"{path}:{line}: cannot read '{text[position:position + 40].strip()}'")
        line += text.count("\n", position, match.start(match.lastindex))
        tokens.append((match.group(match.lastindex), line))
        line += text.count("\n", match.start(match.lastindex), match.end())
        position = match.end()
    return tokens


def parse_liberty(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}")
    tokens = tokenize(text, path)
    index = 0

    def expect(wanted):
        nonlocal index
        if index >= len(tokens) or tokens[index][0] != wanted:
            found, line = tokens[index] if index < len(tokens) else ("the end of the file", tokens[-1][1])
            raise ViewError(f"{path}:{line}: expected '{wanted}', found '{found}'")
        index += 1

    def arguments():
        nonlocal index
        expect("(")
        values = []
        while index < len(tokens) and tokens[index][0] != ")":
            if tokens[index][0] != ",":
                values.append(tokens[index][0])
            index += 1
        expect(")")
        return values

    def body(group):
        nonlocal index
        while index < len(tokens) and tokens[index][0] != "}":
            name, line = tokens[index]
            if not re.match(r"[A-Za-z_]", name):
                raise ViewError(f"{path}:{line}: cannot read the statement starting '{name}'")
            index += 1
            following = tokens[index][0] if index < len(tokens) else None
            if following == ":":
                index += 1
                if index >= len(tokens):
                    raise ViewError(f"{path}:{line}: attribute {name} has no value")
                group.simple[name] = unquote(tokens[index][0])
                index += 1
                expect(";")
            elif following == "(":
                values = arguments()
                if index < len(tokens) and tokens[index][0] == "{":
                    index += 1
                    child = Group(name, [unquote(value) for value in values], line)
                    body(child)
                    expect("}")
                    group.groups.append(child)
                else:
                    expect(";")
                    group.complex.append((name, values))
            else:
                raise ViewError(f"{path}:{line}: cannot read the statement starting '{name}'")

    root = Group("file", [], 1)
    body(root)
    if index != len(tokens):
        raise ViewError(f"{path}:{tokens[index][1]}: unexpected '{tokens[index][0]}'")
    libraries = root.children("library")
    if len(libraries) != 1 or len(root.groups) != 1:
        raise ViewError(f"{path}: expected one library group, found {len(root.groups)} groups")
    return libraries[0]


def table_values(table, path):
    numbers = []
    for name, values in table.complex:
        if name != "values":
            continue
        for text in values:
            for item in unquote(text).split(","):
                try:
                    numbers.append(float(item))
                except ValueError:
                    raise ViewError(f"{path}:{table.line}: '{item.strip()}' in {table.kind} is not a number")
    if not numbers:
        raise ViewError(f"{path}:{table.line}: {table.kind} has no values")
    return numbers


def unit_scale(library, path):
    time_unit = library.value("time_unit", "").replace(" ", "").lower()
    if time_unit not in TIME_UNITS:
        raise ViewError(f"{path}: time_unit '{time_unit}' is not known")
    loads = [values for name, values in library.complex if name == "capacitive_load_unit"]
    if len(loads) != 1 or len(loads[0]) != 2 or loads[0][1].lower() not in CAPACITANCE_UNITS:
        raise ViewError(f"{path}: capacitive_load_unit is missing or not known")
    return TIME_UNITS[time_unit], float(loads[0][0]) * CAPACITANCE_UNITS[loads[0][1].lower()]


@dataclass
class Pin:
    name: str
    direction: str
    capacitance: float | None
    timings: list


def cell_pins(library, path):
    cells = [cell for cell in library.children("cell") if cell.arguments and cell.arguments[0] == CELL]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells named {CELL}")
    pins = {}

    def add(group, direction):
        name = group.arguments[0] if group.arguments else ""
        direction = group.value("direction", direction)
        if name in pins:
            raise ViewError(f"{path}:{group.line}: pin {name} appears twice")
        if direction not in ("input", "output"):
            raise ViewError(f"{path}:{group.line}: pin {name} has direction '{direction}'")
        capacitance = group.value("capacitance")
        pins[name] = Pin(name, direction, float(capacitance) if capacitance is not None else None,
                         group.children("timing"))

    for group in cells[0].groups:
        if group.kind == "pin":
            add(group, None)
        elif group.kind == "bus":
            members = group.children("pin")
            if not members:
                raise ViewError(f"{path}:{group.line}: bus {group.arguments} has no pins")
            for member in members:
                add(member, group.value("direction"))
    return pins


def port_group(pin):
    for name, direction, pattern in PORT_GROUPS:
        if re.fullmatch(pattern, pin.name):
            if pin.direction != direction:
                raise ViewError(f"pin {pin.name} is an {pin.direction}, group {name} holds {direction}s")
            return name
    raise ViewError(f"pin {pin.name} belongs to no port group")


def tables(timing, kinds, path, point):
    # Every value of the tables, or the first of each (smallest transitions and load)
    found = [table for table in timing.groups if table.kind in kinds]
    if not found:
        raise ViewError(f"{path}:{timing.line}: timing group without {' or '.join(kinds)}")
    values = [table_values(table, path) for table in found]
    return [table[0] for table in values] if point == "first" else [value for table in values for value in table]


def read_view(path, point):
    # Each group's worst figures in ps, and the clock pin's own
    progress(f"reading {path}")
    library = parse_liberty(path)
    time_scale, capacitance_scale = unit_scale(library, path)
    pins = cell_pins(library, path)
    if CLOCK not in pins:
        raise ViewError(f"{path}: no pin {CLOCK}")

    figures = {}
    counts = {}
    for pin in pins.values():
        if pin.name == CLOCK:
            continue
        try:
            group = port_group(pin)
        except ViewError as error:
            raise ViewError(f"{path}: {error}")
        counts[group] = counts.get(group, 0) + 1

        # Stop on an arc this comparison does not judge
        known = INPUT_CHECKS if pin.direction == "input" else ("rising_edge",)
        for timing in pin.timings:
            if timing.value("related_pin") != CLOCK or timing.value("timing_type") not in known:
                raise ViewError(f"{path}:{timing.line}: {pin.direction} {pin.name} has a {timing.value('timing_type')} "
                                f"arc from {timing.value('related_pin')}, which is not compared")
        arcs = pin.timings
        if pin.direction == "input":
            for timing_type, check in INPUT_CHECKS.items():
                chosen = [timing for timing in arcs if timing.value("timing_type") == timing_type]
                if not chosen:
                    raise ViewError(f"{path}: input {pin.name} has no {timing_type} arc to {CLOCK}")
                worst = max(value for timing in chosen
                            for value in tables(timing, CONSTRAINT_TABLES, path, point)) * time_scale
                figures[(group, check)] = max(figures.get((group, check), worst), worst)
        else:
            chosen = [timing for timing in arcs if timing.value("timing_type") == "rising_edge"]
            if not chosen:
                raise ViewError(f"{path}: output {pin.name} has no rising_edge arc from {CLOCK}")
            # Early times stand in the arcs with an sdf_cond, late times in the others
            early = [timing for timing in chosen if timing.value("sdf_cond") is not None] or chosen
            late = [timing for timing in chosen if timing.value("sdf_cond") is None] or chosen
            largest = max(value for timing in late
                          for value in tables(timing, DELAY_TABLES, path, point)) * time_scale
            smallest = min(value for timing in early
                           for value in tables(timing, DELAY_TABLES, path, point)) * time_scale
            figures[(group, "max delay")] = max(figures.get((group, "max delay"), largest), largest)
            figures[(group, "min delay")] = min(figures.get((group, "min delay"), smallest), smallest)

    missing = [name for name, _, _ in PORT_GROUPS if name not in counts]
    if missing:
        raise ViewError(f"{path}: no pins in group {', '.join(missing)}")

    # Clock pin load, and the insertion of a rising edge at the first transition point
    clock = pins[CLOCK]
    if clock.capacitance is None:
        raise ViewError(f"{path}: pin {CLOCK} has no capacitance")
    insertion = {}
    for timing in clock.timings:
        edge = INSERTION.get(timing.value("timing_type"))
        if edge:
            rises = [table for table in timing.groups if table.kind == "cell_rise"]
            if len(rises) != 1:
                raise ViewError(f"{path}:{timing.line}: {edge} insertion without one cell_rise table")
            insertion[edge] = table_values(rises[0], path)[0] * time_scale
    return figures, counts, clock.capacitance * capacitance_scale, insertion


def main():
    parser = argparse.ArgumentParser(description="Compare the port timing of a tile's Liberty views with a reference.")
    parser.add_argument("--reference", default="build/tile", type=Path, help="folder of the reference views")
    parser.add_argument("--new", required=True, type=Path, help="folder of the new views")
    parser.add_argument("--corners", default="slow,fast", help="corners to compare, comma-separated")
    parser.add_argument("--limit", type=float, default=5.0, help="largest difference in ps")
    parser.add_argument("--point", choices=("all", "first"), default="all",
                        help="judge every table point, or only the first (smallest transitions and load)")
    args = parser.parse_args()

    rows = []
    clock_rows = []
    for corner in args.corners.split(","):
        reference_path = args.reference / f"{CELL}_{corner}.lib"
        new_path = args.new / f"{CELL}_{corner}.lib"
        reference, reference_counts, reference_load, reference_insertion = read_view(reference_path, args.point)
        new, new_counts, new_load, new_insertion = read_view(new_path, args.point)

        # Same ports in both views
        for name, _, _ in PORT_GROUPS:
            if reference_counts[name] != new_counts[name]:
                raise ViewError(f"{corner}: group {name} has {reference_counts[name]} pins in {reference_path} "
                                f"and {new_counts[name]} in {new_path}")
        for name, direction, _ in PORT_GROUPS:
            for figure in FIGURES[direction]:
                key = (name, figure)
                rows.append((corner, name, figure, reference_counts[name], reference[key], new[key]))
        clock_rows.append((corner, "clk capacitance (fF)", reference_load, new_load))
        for edge in ("early", "late"):
            if (edge in reference_insertion) != (edge in new_insertion):
                raise ViewError(f"{corner}: only one view carries a {edge} clock insertion")
            if edge in reference_insertion:
                clock_rows.append((corner, f"clk {edge} insertion (ps)", reference_insertion[edge],
                                   new_insertion[edge]))
        if not reference_insertion:
            clock_rows.append((corner, "clk insertion", None, None))

    # Group table
    group_width = max(len(row[1]) for row in rows)
    print()
    points = "at the first table point" if args.point == "first" else "over every table point"
    print(f"Setup and hold: largest constraint over each group's pins, rise and fall, {points}.")
    print(f"Delays: largest late and smallest early clock-to-output delay, {points}.")
    print("Clock insertion: rising edge at the first input transition point.")
    print()
    print(f"{'corner':<6}  {'group':<{group_width}}  {'pins':>4}  {'figure':<9}  {'reference':>9}  {'new':>9}  "
          f"{'new - ref':>9}")
    failures = []
    for corner, group, figure, pins, old, new in rows:
        difference = new - old
        verdict = ""
        if abs(difference) > args.limit:
            verdict = "  beyond limit"
            failures.append(f"{corner} {group} {figure} {difference:+.2f} ps")
        print(f"{corner:<6}  {group:<{group_width}}  {pins:>4}  {figure:<9}  {old:>9.2f}  {new:>9.2f}  "
              f"{difference:>+9.2f}{verdict}")
    print()

    # Clock pin, reported only
    for corner, figure, old, new in clock_rows:
        if old is None:
            print(f"{corner:<6}  {figure}: not carried by the views")
        else:
            print(f"{corner:<6}  {figure:<26}  reference {old:>8.3f}  new {new:>8.3f}  difference {new - old:>+8.3f}")
    print()

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"views_port_compare: FAIL, {len(failures)} of {len(rows)} figures differ by more than "
              f"{args.limit:g} ps: {', '.join(failures[:4])}" + (" ..." if len(failures) > 4 else ""), flush=True)
        return 1
    print(f"views_port_compare: PASS, {len(rows)} figures of {args.new} within {args.limit:g} ps of {args.reference}",
          flush=True)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ViewError as error:
        print(f"FAIL: {error}", flush=True)
        sys.exit(1)
