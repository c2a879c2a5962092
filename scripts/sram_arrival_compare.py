#!/usr/bin/env python3
"""SRAM clock pin leads of a top against a reference top."""

import argparse
import csv
import sys


def read_leads(path):
    leads = {}
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        sys.exit(f"sram arrival: FAIL, cannot read {path}: {error}")
    for row in rows:
        try:
            leads[(row["pin"], row["corner"])] = (float(row["arrival_ps"]), float(row["lead_ps"]),
                                                  float(row["slew_ps"]))
        except (KeyError, TypeError, ValueError):
            sys.exit(f"sram arrival: FAIL, unreadable line in {path}: {row}")
    return leads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--slow-ps", type=float, required=True)
    parser.add_argument("--fast-ps", type=float, required=True)
    parser.add_argument("--slew-ps", type=float, required=True, help="largest transition allowed at a pin of the final top")
    args = parser.parse_args()

    reference = read_leads(args.reference)
    final = read_leads(args.final)
    limits = {"slow": args.slow_ps, "fast": args.fast_ps}
    pins = sorted({pin for pin, _ in reference})
    if len(pins) != 24:
        sys.exit(f"sram arrival: FAIL, {len(pins)} SRAM clock pins in {args.reference}, expected 24")

    # Compare each pin's lead at each corner
    failures = 0
    print(f"{'pin':44} {'corner':6} {'reference':>10} {'final':>8} {'change':>8}  (lead on the top's clk registers, ps)")
    worst = {"slow": 0.0, "fast": 0.0}
    for corner in ("slow", "fast"):
        for pin in pins:
            if (pin, corner) not in reference or (pin, corner) not in final:
                print(f"sram arrival: FAIL, {pin} has no {corner} lead in both reports")
                failures += 1
                continue
            old = reference[(pin, corner)][1]
            new = final[(pin, corner)][1]
            change = new - old
            worst[corner] = max(worst[corner], abs(change))
            mark = ""
            if abs(change) > limits[corner]:
                mark = f"  beyond {limits[corner]:.0f} ps"
                failures += 1
            print(f"{pin:44} {corner:6} {old:10.1f} {new:8.1f} {change:8.1f}{mark}")
    for corner in ("slow", "fast"):
        print(f"sram arrival: largest change {worst[corner]:.1f} ps at the {corner} corner, limit {limits[corner]:.0f} ps")

    # Transition at each pin of the final top
    for corner in ("slow", "fast"):
        slews = [(final[(pin, corner)][2], pin) for pin in pins if (pin, corner) in final]
        slew, pin = max(slews)
        print(f"sram arrival: largest transition {slew:.1f} ps at the {corner} corner ({pin}), limit {args.slew_ps:.0f} ps")
        for value, name in slews:
            if value > args.slew_ps:
                print(f"sram arrival: {name} has a transition of {value:.1f} ps at the {corner} corner, beyond {args.slew_ps:.0f} ps")
                failures += 1
    if failures:
        print(f"sram arrival: FAIL, {failures} pin leads off")
        return 1
    print("sram arrival: PASS, every SRAM clock pin within its limit of the reference and its transition limit at both corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
