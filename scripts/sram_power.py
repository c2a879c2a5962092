#!/usr/bin/env python3
# SRAM power of a sign-off run

import argparse
import math
from pathlib import Path

from flat_netlist import fail, progress, run
from signoff_run import (SRAM, SRAM_CLOCKS, ir_watts, pin_activity, read_activity, read_figures, read_instances,
                         read_macro_mw, run_file)

TAG = "sram power"
SRAM_COUNT = 12
FLOOR_MW = 3.5
ADDITION_TOLERANCE_MW = 0.01
MATCH_MW = 1e-6


def proposed_addition(lowest_mw):
    # Round up to the next 0.001 mW, so that the floor is met after rounding
    return math.ceil(round((FLOOR_MW - lowest_mw) * 1000.0, 6)) / 1000.0


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(f"{cell:<{width}}" if k == 0 else f"{cell:>{width}}"
                         for k, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def main():
    parser = argparse.ArgumentParser(description="Tabulate each SRAM's power in a sign-off run against the 3.5 mW floor.")
    parser.add_argument("run", help="sign-off run folder of the top")
    parser.add_argument("--config", required=True, help="the run's sign-off configuration (for power.macro_mw)")
    parser.add_argument("--out", help="also write the tables to this file")
    args = parser.parse_args()

    rows = read_instances(run_file(args.run, "power/instances.tsv"), TAG)
    activity_path = run_file(args.run, "activity/activity.tcl")
    activity = read_activity(activity_path, TAG)
    _, figures = read_figures(run_file(args.run, "report.json"), ["power_mw"])
    additions = read_macro_mw(args.config)
    addition = additions.get(SRAM, 0.0)
    given = SRAM in additions
    progress(TAG, f"power.macro_mw.{SRAM} in {args.config}: " + (f"{addition:g} mW" if given else "not given, 0 mW"))

    srams = sorted(name for name, row in rows.items() if row[0] == SRAM)
    if len(srams) != SRAM_COUNT:
        fail(f"{args.run}/power/instances.tsv: {len(srams)} instances of {SRAM}, expected {SRAM_COUNT}")

    # The sign-off adds power.macro_mw after it writes instances.tsv, so the table holds each SRAM's own power.
    # The IR analysis's own list shows what was counted.
    problems = []
    counted = {}
    for net in ("VDD", "VSS"):
        path = Path(args.run) / "ir" / f"{net}.tcl"
        if not path.is_file():
            problems.append(f"{path} is missing, so the power that the IR analysis counts is not known")
            continue
        watts = ir_watts(path)
        for sram in srams:
            if sram not in watts:
                fail(f"{path}: no power for {sram}")
            counted.setdefault(sram, set()).add(watts[sram])
    if counted:
        progress(TAG, "read the power that the IR analysis counts for each SRAM from ir/VDD.tcl and ir/VSS.tcl")

    table = []
    own_total = 0.0
    for sram in srams:
        own_mw = rows[sram][4] * 1e3
        rates = [pin_activity(activity, f"{sram}.{enable}", activity_path)[1] for enable in SRAM_CLOCKS.values()]
        with_addition = own_mw + addition
        ir_text = "-"
        if sram in counted:
            values = sorted(counted[sram])
            ir_mw = values[0] * 1e3
            ir_text = f"{ir_mw:.3f}"
            if len(values) > 1:
                problems.append(f"{sram}: the VDD and VSS analyses count different power")
            elif abs(ir_mw - with_addition) > MATCH_MW:
                problems.append(f"{sram}: the IR analysis counts {ir_mw:.6f} mW, not own power plus the addition "
                                f"({with_addition:.6f} mW)")
        if with_addition < FLOOR_MW:
            problems.append(f"{sram}: own power {own_mw:.3f} mW plus the addition {addition:g} mW is "
                            f"{with_addition:.3f} mW, below {FLOOR_MW} mW")
        own_total += own_mw
        table.append((sram, f"{own_mw:.3f}", f"{rates[0]:.4f}", f"{rates[1]:.4f}", f"{with_addition:.3f}", ir_text))

    lowest = min(srams, key=lambda name: rows[name][4])
    lowest_mw = rows[lowest][4] * 1e3
    proposal = proposed_addition(lowest_mw)
    if given and abs(addition - (FLOOR_MW - lowest_mw)) > ADDITION_TOLERANCE_MW:
        problems.append(f"the addition {addition:g} mW is not {FLOOR_MW} mW less the lowest own power "
                        f"({FLOOR_MW - lowest_mw:.3f} mW, within {ADDITION_TOLERANCE_MW} mW)")
    all_mw = sum(row[4] for row in rows.values()) * 1e3

    lines = [
        f"SRAM power of {args.run}",
        "",
        "Own power is the SRAM's row in the instance table. Read and write rates are the enabled cycles per clock "
        "cycle (the duty of ren_in and wen_in).",
        "",
        simple_table(["instance", "own mW", "read rate", "write rate", "with addition mW", "IR counts mW"], table),
        "",
        simple_table(["figure", "mW"], [
            (f"own power of the {SRAM_COUNT} SRAMs", f"{own_total:.3f}"),
            (f"addition per SRAM (power.macro_mw.{SRAM})", f"{addition:.3f}"),
            (f"{SRAM_COUNT} SRAMs with the addition", f"{own_total + SRAM_COUNT * addition:.3f}"),
            ("instance table, all instances", f"{all_mw:.3f}"),
            ("sign-off power_mw", f"{figures['power_mw']:.3f}"),
            ("power_mw less the instance table (all additions)", f"{figures['power_mw'] - all_mw:.3f}"),
            (f"lowest own power ({lowest})", f"{lowest_mw:.3f}"),
            (f"proposed addition, {FLOOR_MW} mW less the lowest, rounded up", f"{proposal:.3f}"),
        ]),
        "",
    ]
    if proposal <= 0.0:
        lines.append(f"Every SRAM draws at least {FLOOR_MW} mW of its own, so no addition is needed, and the "
                     "sign-off takes power.macro_mw only above zero: leave the key out.")
        lines.append("")
    text = "\n".join(lines)
    print()
    print(text, flush=True)
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
        progress(TAG, f"wrote {args.out}")

    for problem in problems:
        print(f"FAIL  {problem}")
    if problems:
        print(f"sram_power: FAIL, {len(problems)} problems", flush=True)
        return 1
    print(f"sram_power: PASS, every SRAM counts at least {FLOOR_MW} mW", flush=True)
    return 0


if __name__ == "__main__":
    run(main)
