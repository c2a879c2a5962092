#!/usr/bin/env python3
# Slice site check

import argparse
import math
import re

from layout_db import fail, plain_name, read_def, run_main

LIMIT_UM = 2.0
NAME_COLUMNS = ("register", "instance")
X_COLUMNS = ("x_um", "x")
Y_COLUMNS = ("y_um", "y")


def register_name(instance):
    # Synthesis appends the cell kind to a register's RTL name (name$_DFF_P_).
    return re.sub(r"\$_[A-Z0-9_]+_$", "", plain_name(instance))


def read_sites(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines:
        fail(f"{path} is empty")
    separator = "\t" if "\t" in lines[0] else ","
    header = [word.strip().lower() for word in lines[0].split(separator)]

    def column(choices):
        for choice in choices:
            if choice in header:
                return header.index(choice)
        fail(f"{path}: the header has none of {', '.join(choices)}")

    name_column, x_column, y_column = column(NAME_COLUMNS), column(X_COLUMNS), column(Y_COLUMNS)
    sites = {}
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = [field.strip() for field in line.split(separator)]
        if len(fields) != len(header):
            fail(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}: {line!r}")
        try:
            x, y = float(fields[x_column]), float(fields[y_column])
        except ValueError:
            fail(f"{path}:{number}: cannot read the site of {line!r}")
        name = fields[name_column]
        if name in sites:
            fail(f"{path}:{number}: {name} is listed twice")
        sites[name] = (x, y)
    if not sites:
        fail(f"{path} lists no register")
    return sites


def main():
    parser = argparse.ArgumentParser(description="Hold slice registers to their scripted sites.")
    parser.add_argument("--sites", required=True, help="the slice script's list of sites")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed tile")
    args = parser.parse_args()

    print(f"slice_check: {args.sites} against {args.def_file}", flush=True)
    sites = read_sites(args.sites)
    design = read_def(args.def_file)
    placed = {}
    for component in design.components.values():
        placed.setdefault(register_name(component.name), []).append(component)

    distances = []
    problems = []
    groups = {}
    for name, (x, y) in sites.items():
        matches = placed.get(name, [])
        if len(matches) != 1:
            problems.append(f"{name}: {'missing' if not matches else f'{len(matches)} instances'} in the DEF")
            continue
        component = matches[0]
        if component.status not in ("PLACED", "FIXED", "COVER"):
            problems.append(f"{name}: not placed")
            continue
        distance = math.hypot(component.x - x, component.y - y)
        distances.append((distance, name, component.x, component.y, x, y))
        group = re.split(r"[.\[]", name, maxsplit=1)[0]
        count, worst = groups.get(group, (0, 0.0))
        groups[group] = (count + 1, max(worst, distance))
        if distance > LIMIT_UM:
            problems.append(f"{name}: {distance:.2f} um from its site "
                            f"(at {component.x:.3f}, {component.y:.3f}, site {x:.3f}, {y:.3f})")

    for group, (count, worst) in sorted(groups.items()):
        print(f"  {group:<24} {count:6d} registers, farthest {worst:.2f} um", flush=True)
    worst = max(distances, default=(0.0,))[0]
    print(f"slice_check: {len(sites)} registers listed, {len(distances)} found, farthest {worst:.2f} um "
          f"(limit {LIMIT_UM} um)", flush=True)
    if problems:
        for problem in problems[:30]:
            print(f"FAIL  {problem}", flush=True)
        if len(problems) > 30:
            print(f"FAIL  ... and {len(problems) - 30} more", flush=True)
        print(f"slice_check: FAIL, {len(problems)} registers missing or off their sites", flush=True)
        return 1
    print("slice_check: PASS", flush=True)
    return 0


if __name__ == "__main__":
    run_main(main)
