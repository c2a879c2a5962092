#!/usr/bin/env python3
# Spare cell check

import argparse
import math
import re
import time

from layout_db import (TIE_ROLES, Component, component_centre, def_components, fail, is_spacer, read_lef,
                       read_spares, role, run_main)
from slice_check import read_sites, register_name

# Spare share of the level's placed cells in percent, and reach from a control register to a cluster centre
MIN_SHARE = 1.0
LIMITS_UM = {"tile": 30.0, "top": 50.0}
CENTRE_TOLERANCE_UM = 0.01

MASTERS = {"nand2": "NAND2", "nor2": "NOR2", "inv": "INV", "aoi22": "AOI22", "oai22": "OAI22", "xor2": "XOR2",
           "buf": "BUF", "delay": "HB", "flop": "(SDF|DFF)", "tielo": "TIELO", "tiehi": "TIEHI"}
PLACED = ("PLACED", "FIXED", "COVER")


def read_layout(path, library):
    # Count fill and taps, keep every other component
    fill = 0
    taps = 0
    kept = {}
    for name, cell, status, x, y, orient in def_components(path):
        macro = library.macros.get(cell)
        if macro is None:
            fail(f"cell {cell} of {name} is in no LEF given")
        if is_spacer(macro):
            fill += 1
        elif "WELLTAP" in macro.cls:
            taps += 1
        else:
            kept[name] = Component(name, cell, status, x or 0.0, y or 0.0, orient or "N")
    return kept, fill, taps


def check_listed(spares, components, library, problems):
    # Find each listed cell placed in the DEF with its master and centre
    centres = {}
    for name, spare in spares.items():
        if not re.match(MASTERS[spare.role], spare.master):
            problems.append(f"{name}: master {spare.master} does not fit role {spare.role}")
        component = components.get(name)
        if component is None:
            problems.append(f"{name}: not in the DEF")
            continue
        if component.cell != spare.master:
            problems.append(f"{name}: the DEF has {component.cell}, the list {spare.master}")
        if component.status not in PLACED:
            problems.append(f"{name}: not placed")
            continue
        x, y = component_centre(component, library)
        if math.hypot(x - spare.x, y - spare.y) > CENTRE_TOLERANCE_UM:
            problems.append(f"{name}: listed at ({spare.x:.3f}, {spare.y:.3f}), centre in the DEF "
                            f"({x:.3f}, {y:.3f})")
        centres[name] = (x, y)
    return centres


def cluster_centres(spares, centres):
    members = {}
    for name, spare in spares.items():
        members.setdefault(spare.cluster, []).append(name)
    clusters = {}
    for cluster, names in members.items():
        points = [centres[name] for name in names if name in centres]
        if points:
            clusters[cluster] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    return members, clusters


def main():
    parser = argparse.ArgumentParser(description="Hold the spare clusters of a routed level to the spare rules.")
    parser.add_argument("--level", choices=sorted(LIMITS_UM), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="the kit's LEFs, and the SRAM and tile LEFs at the top")
    parser.add_argument("--slices", required=True, help="the level's slice register sites")
    parser.add_argument("--spares", required=True, help="the spare stage's list of spare cells")
    args = parser.parse_args()
    limit = LIMITS_UM[args.level]

    print(f"spare_check: {args.level} {args.def_file} with {args.spares}", flush=True)
    library = read_lef(args.lef)
    problems = []

    # Read the list and the slice sites
    spares = read_spares(args.spares)
    if not spares:
        problems.append(f"{args.spares} lists no spare cell")
    ties = {name for name, spare in spares.items() if spare.role in TIE_ROLES}
    print(f"spare_check: {len(spares)} listed cells ({len(spares) - len(ties)} spares, {len(ties)} ties) "
          f"in {len({spare.cluster for spare in spares.values()})} clusters", flush=True)
    try:
        sites = read_sites(args.slices)
    except OSError as error:
        fail(f"cannot read {args.slices}: {error.strerror}")
    print(f"spare_check: {len(sites)} slice registers in {args.slices}", flush=True)

    # Read the placement
    start = time.monotonic()
    components, fill, taps = read_layout(args.def_file, library)
    print(f"spare_check: {len(components) + fill + taps} components ({fill} fill, {taps} taps) "
          f"read in {time.monotonic() - start:.1f} s", flush=True)

    centres = check_listed(spares, components, library, problems)
    members, clusters = cluster_centres(spares, centres)

    # Sort the registers into slice, spare and control registers
    registers = {}
    slices_found = set()
    listed_registers = 0
    unplaced = 0
    for name, component in components.items():
        if role(component.cell, library) not in ("flop", "scan_flop"):
            continue
        if name in spares:
            listed_registers += 1
            continue
        slice_name = register_name(name)
        if slice_name in sites:
            slices_found.add(slice_name)
            continue
        if component.status not in PLACED:
            unplaced += 1
            problems.append(f"register {name} is not placed")
            continue
        registers[name] = component_centre(component, library)
    missing = sorted(set(sites) - slices_found)
    for name in missing[:10]:
        problems.append(f"slice register {name} is not a register in the DEF")
    if len(missing) > 10:
        problems.append(f"... and {len(missing) - 10} more slice registers not in the DEF")
    print(f"spare_check: {len(registers) + len(slices_found) + listed_registers + unplaced} registers: "
          f"{len(slices_found)} slice registers, {listed_registers} spare flops, {len(registers)} control registers"
          + (f", {unplaced} unplaced" if unplaced else ""), flush=True)
    if not registers:
        problems.append("no control register found, so the distance rule cannot be measured")

    # Measure each control register to its nearest cluster
    nearest = {}
    for name, (x, y) in registers.items():
        best = min(((math.hypot(x - cx, y - cy), cluster) for cluster, (cx, cy) in clusters.items()),
                   default=(math.inf, None))
        nearest[name] = best
    served = {cluster: [] for cluster in clusters}
    for name, (distance, cluster) in nearest.items():
        if cluster is not None:
            served[cluster].append((distance, name))

    print(f"  {'cluster':<12} {'cells':>5}  {'centre x, y (um)':>18}  {'registers':>9}  {'farthest':>8}  "
          f"{'register':<44}  group", flush=True)
    for cluster in members:
        group = spares[members[cluster][0]].group
        if cluster not in clusters:
            print(f"  {cluster:<12} {len(members[cluster]):>5}  {'not placed':>18}  {'':>9}  {'':>8}  "
                  f"{'':<44}  {group}", flush=True)
            continue
        cx, cy = clusters[cluster]
        farthest = max(served[cluster], default=(0.0, "-"))
        print(f"  {cluster:<12} {len(members[cluster]):>5}  {cx:>8.3f}, {cy:>8.3f}  {len(served[cluster]):>9}  "
              f"{farthest[0]:>8.2f}  {farthest[1]:<44}  {group}", flush=True)

    # Count the share of the placed cells
    placed = sum(1 for name, component in components.items()
                 if component.status in PLACED and name not in ties)
    spare_count = sum(1 for name in spares if name not in ties and name in centres)
    share = 100.0 * spare_count / placed if placed else 0.0
    print(f"spare_check: share {spare_count} spares of {placed} placed cells (fill, taps and spare ties left out) "
          f"= {share:.2f} % (at least {MIN_SHARE:g} %)", flush=True)
    if not placed:
        problems.append("no placed cell in the DEF")
    if share < MIN_SHARE:
        problems.append(f"spare share {share:.2f} % is below {MIN_SHARE:g} %")

    # Report the worst reach
    beyond = sorted(((distance, name, cluster) for name, (distance, cluster) in nearest.items() if distance > limit),
                    reverse=True)
    if nearest and not clusters:
        print(f"spare_check: no cluster is placed, so none of {len(nearest)} control registers has one "
              f"within {limit:g} um", flush=True)
        problems.append(f"no placed cluster, {len(nearest)} control registers out of reach")
    elif nearest:
        name = max(nearest, key=lambda item: nearest[item][0])
        distance, cluster = nearest[name]
        print(f"spare_check: worst register {name} at {distance:.2f} um from cluster {cluster} "
              f"(limit {limit:g} um), {len(beyond)} of {len(nearest)} control registers beyond", flush=True)
        for distance, name, cluster in beyond:
            problems.append(f"register {name} is {distance:.2f} um from cluster {cluster} (limit {limit:g} um)")

    if problems:
        for problem in problems[:30]:
            print(f"FAIL  {problem}", flush=True)
        if len(problems) > 30:
            print(f"FAIL  ... and {len(problems) - 30} more", flush=True)
        print(f"spare_check: FAIL, {len(problems)} problems", flush=True)
        return 1
    print("spare_check: PASS", flush=True)
    return 0


if __name__ == "__main__":
    run_main(main)
