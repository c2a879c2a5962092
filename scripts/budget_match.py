#!/usr/bin/env python3
# Tile budgets against the sign-off configuration

import argparse
import re
import sys
import tomllib

# Budget name, port patterns of the configuration, direction
GROUPS = [
    ("core", ["rst_n", "beat_*", "coef_*", "scan_in*", "scan_en", "test_mode"], "input_ns"),
    ("core", ["dec_*", "scan_out*"], "output_ns"),
    ("pass_in", ["dac_in_*"], "input_ns"),
    ("pass_out", ["dac_out_*"], "output_ns"),
]


def main():
    parser = argparse.ArgumentParser(description="Compare a grade's tile budgets with its sign-off configuration")
    parser.add_argument("budgets", help="Tcl file that sets grade_budgets")
    parser.add_argument("config", help="sign-off configuration of the tile")
    args = parser.parse_args()

    # Read the budgets in ps from the dict that the constraints use
    text = open(args.budgets).read()
    match = re.search(r"set\s+grade_budgets\s+\[dict\s+create\s+([^\]]*)\]", text)
    if not match:
        sys.exit(f"budget_match: FAIL, no 'set grade_budgets [dict create ...]' in {args.budgets}")
    words = match.group(1).split()
    if len(words) % 2:
        sys.exit(f"budget_match: FAIL, odd dict in {args.budgets}")
    budgets = {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}

    # Read the functional port budgets of the configuration
    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    entries = [entry for entry in config.get("timing", {}).get("port", []) if "func" in entry.get("modes", [])]

    failed = 0
    for name, ports, key in GROUPS:
        if name not in budgets:
            print(f"budget_match: FAIL, {args.budgets} has no {name} budget")
            failed += 1
            continue
        found = [entry for entry in entries if entry.get("name") == ports and key in entry]
        if len(found) != 1:
            print(f"budget_match: FAIL, {args.config} has {len(found)} func entries of {key} for {ports}")
            failed += 1
            continue
        configured = found[0][key][1] * 1000.0
        state = "ok  " if abs(configured - budgets[name]) < 0.5 else "FAIL"
        failed += state == "FAIL"
        print(f"budget_match: {state} {name:8s} {key[:-3]:6s} constraints {budgets[name]:.0f} ps, "
              f"configuration {configured:.0f} ps ({', '.join(ports)})")
    if failed:
        sys.exit(f"budget_match: FAIL, {failed} budgets differ or are missing")
    print("budget_match: the constraints' tile budgets equal the configuration's")


if __name__ == "__main__":
    main()
