#!/usr/bin/env python3
# Footprint of two LEF views

import argparse
import re
import sys


# Read a macro's size, pins with their direction and shapes, and obstruction shapes
def read_lef(path):
    size = None
    pins = {}
    obstructions = []
    pin = None
    in_obs = False
    layer = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"lef_compare: FAIL, cannot read {path}: {error}")
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (words[1], words[3])
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "shapes": []}
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif words[0] == "DIRECTION" and pin is not None:
            pins[pin]["direction"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            shape = (layer, tuple(words[1:5]))
            if pin is not None:
                pins[pin]["shapes"].append(shape)
            elif in_obs:
                obstructions.append(shape)
    if size is None or not pins:
        sys.exit(f"lef_compare: FAIL, {path} has no SIZE or no PIN")
    return size, pins, obstructions


def main():
    parser = argparse.ArgumentParser(description="Compare the size, pins and pin shapes of two LEF views")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()

    reference = read_lef(args.reference)
    candidate = read_lef(args.candidate)
    differences = []
    if reference[0] != candidate[0]:
        differences.append(f"size {' x '.join(reference[0])} against {' x '.join(candidate[0])}")
    for name in sorted(set(reference[1]) | set(candidate[1])):
        if name not in candidate[1]:
            differences.append(f"pin {name} missing")
        elif name not in reference[1]:
            differences.append(f"pin {name} added")
        else:
            old, new = reference[1][name], candidate[1][name]
            if old["direction"] != new["direction"]:
                differences.append(f"pin {name} direction {old['direction']} against {new['direction']}")
            if sorted(old["shapes"]) != sorted(new["shapes"]):
                differences.append(f"pin {name} shapes {old['shapes']} against {new['shapes']}")

    print(f"lef_compare: {args.reference} against {args.candidate}")
    print(f"lef_compare: size {' x '.join(candidate[0])}, {len(candidate[1])} pins, "
          f"{sum(len(pin['shapes']) for pin in candidate[1].values())} pin shapes")
    same_obstructions = sorted(reference[2]) == sorted(candidate[2])
    print(f"lef_compare: obstructions {'equal' if same_obstructions else 'differ'} "
          f"({len(reference[2])} and {len(candidate[2])} shapes)")
    for line in differences[:40]:
        print(f"lef_compare: differs: {line}")
    if differences:
        sys.exit(f"lef_compare: FAIL, {len(differences)} differences in size, pins or pin shapes")
    print("lef_compare: size, pins, directions and pin shapes equal")


if __name__ == "__main__":
    main()
