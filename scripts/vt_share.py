#!/usr/bin/env python3
# SLVT share by level

import argparse
import re

from layout_db import fail, read_def, read_verilog, run_main

LIMIT_PERCENT = 32.0
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


def count_cells(path, top, macros):
    counts = {}
    if path.endswith(".def") or path.endswith(".def.gz"):
        cells = [component.cell for component in read_def(path).components.values()]
    else:
        modules = read_verilog([path])
        if top not in modules:
            fail(f"{path} has no module {top}")
        cells = []
        stack = [top]
        while stack:
            module = modules[stack.pop()]
            for instance in module.instances:
                if instance.cell in modules and instance.cell not in macros:
                    stack.append(instance.cell)
                else:
                    cells.append(instance.cell)
    for cell in cells:
        if cell in macros or PHYSICAL.match(cell):
            continue
        match = FLAVOR.search(cell)
        if not match:
            fail(f"{path}: cannot tell the threshold voltage of cell {cell}")
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    if not counts:
        fail(f"{path}: no standard cells found in {top}")
    return counts


def line(name, counts):
    total = sum(counts.values())
    share = 100.0 * counts.get("SL", 0) / total
    parts = ", ".join(f"{NAMES[key]} {counts.get(key, 0)}" for key in ("SL", "L", "R", "SRAM") if key in counts)
    return total, share, f"{name}: {total} cells, {parts}, SLVT {share:.1f} %"


def main():
    parser = argparse.ArgumentParser(description="SLVT share of cells on final netlists or DEFs.")
    parser.add_argument("--tile", help="the tile's netlist or DEF")
    parser.add_argument("--top", help="the top's netlist or DEF")
    parser.add_argument("--tiles", type=int, default=16, help="tile instances in the top")
    parser.add_argument("--macro", action="append", default=["fakeregfile_128x64", "rxdsp_tile"])
    args = parser.parse_args()
    if not args.tile and not args.top:
        fail("give --tile, --top or both")

    failed = False
    levels = {}
    for name, path, module in (("tile", args.tile, "rxdsp_tile"), ("top", args.top, "rxdsp_top")):
        if not path:
            continue
        print(f"vt_share: {name} {path}", flush=True)
        counts = count_cells(path, module, set(args.macro))
        levels[name] = counts
        total, share, text = line(name, counts)
        verdict = "ok  " if share <= LIMIT_PERCENT else "FAIL"
        failed |= share > LIMIT_PERCENT
        print(f"{verdict}  {text} (limit {LIMIT_PERCENT:.0f} %)", flush=True)

    if len(levels) == 2:
        combined = {key: levels["top"].get(key, 0) + args.tiles * levels["tile"].get(key, 0)
                    for key in set(levels["top"]) | set(levels["tile"])}
        total, share, text = line(f"top with {args.tiles} tiles", combined)
        verdict = "ok  " if share <= LIMIT_PERCENT else "FAIL"
        failed |= share > LIMIT_PERCENT
        print(f"{verdict}  {text} (limit {LIMIT_PERCENT:.0f} %)", flush=True)

    print(f"vt_share: {'FAIL' if failed else 'PASS'}", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    run_main(main)
