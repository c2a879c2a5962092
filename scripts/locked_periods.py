#!/usr/bin/env python3
# Locked clock periods

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path


# Read the clock entries of a limits file or configuration, the included files' first
def clock_entries(path, depth=0):
    if depth > 4:
        sys.exit(f"locked_periods: {path} includes too deeply")
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"locked_periods: cannot read {path}: {error}")
    entries = []
    included = data.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        entries.extend(clock_entries(Path(name), depth + 1))
    entries.extend(data.get("timing", {}).get("clock", []))
    return entries


def main():
    parser = argparse.ArgumentParser(description="Print the locked clock periods of a mode in ps")
    parser.add_argument("limits", type=Path, help="limits file or sign-off configuration")
    parser.add_argument("mode")
    parser.add_argument("--clock", help="print this clock's period alone")
    args = parser.parse_args()

    # Pair each clock name or pattern with its period, names before patterns
    exact = []
    patterns = []
    for entry in clock_entries(args.limits):
        if "period_ns" not in entry or args.mode not in entry.get("modes", [args.mode]):
            continue
        period = round(float(entry["period_ns"]) * 1000.0, 3)
        for name in entry.get("name", ["*"]):
            (patterns if re.search(r"[*?\[]", name) else exact).append((name, period))
    ordered = exact + patterns
    if not ordered:
        sys.exit(f"locked_periods: {args.limits} locks no clock period in mode {args.mode}")

    if args.clock:
        for name, period in ordered:
            if fnmatch.fnmatchcase(args.clock, name):
                print(f"{period:g}")
                return
        sys.exit(f"locked_periods: {args.limits} locks no period for clock {args.clock} in mode {args.mode}")
    print(" ".join(f"{name} {period:g}" for name, period in ordered))


if __name__ == "__main__":
    main()
