#!/usr/bin/env python3
# SRAM clock gate with its SE tied low

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--gate", required=True, help="instance name of the clock gate")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Find the gate's instance and tie its SE pin low
    with open(args.netlist) as handle:
        text = handle.read()
    start = text.find(f"\\{args.gate} ")
    if start < 0:
        sys.exit(f"gate scan low: no instance {args.gate} in {args.netlist}")
    end = text.index(");", start)
    instance, count = re.subn(r"\.SE\([^)]*\)", ".SE(1'b0)", text[start:end])
    if count != 1:
        sys.exit(f"gate scan low: {args.gate} has {count} SE pins")
    with open(args.out, "w") as handle:
        handle.write(text[:start] + instance + text[end:])
    print(f"gate scan low: {args.gate} SE tied low in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
