#!/usr/bin/env python3
# Tile clock insertion against release 1.0's

import argparse
import csv
import re
import sys

TAG = "insertion"


def fail(message):
    print(f"{TAG}: FAIL, {message}")
    sys.exit(1)


def read_figures(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    figures = {}
    for number, row in enumerate(rows, start=2):
        try:
            key = (row["corner"], row["figure"])
            value = float(row["value_ps"])
        except (KeyError, TypeError, ValueError):
            fail(f"{path}:{number}: not a corner, figure and value in ps")
        if key in figures:
            fail(f"{path}:{number}: {key[1]} at the {key[0]} corner is given twice")
        figures[key] = value
    if not figures:
        fail(f"{path} holds no figures")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Compare a tile's clock insertion and port slacks with a reference.")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--measured", required=True)
    parser.add_argument("--limit-ps", type=float, default=5.0)
    parser.add_argument("--judge", default=r"_arrival$",
                        help="figures held to the limit (regular expression); the others are reported")
    parser.add_argument("--stage", default="")
    args = parser.parse_args()

    reference = read_figures(args.reference)
    measured = read_figures(args.measured)
    if set(reference) != set(measured):
        missing = sorted(set(reference) ^ set(measured))
        fail(f"the two reports hold different figures: {', '.join(f'{c} {f}' for c, f in missing[:6])}")
    judged = re.compile(args.judge)
    if not any(judged.search(figure) for _, figure in reference):
        fail(f"no figure matches {args.judge}")

    print(f"{TAG}: {args.measured} against {args.reference}{', ' + args.stage if args.stage else ''}")
    print(f"{'corner':<6} {'figure':<28} {'reference':>9} {'measured':>9} {'change':>7}  judged")
    misses = []
    for corner, figure in sorted(reference, key=lambda key: (key[0] != "slow", key[1])):
        before = reference[(corner, figure)]
        after = measured[(corner, figure)]
        change = after - before
        held = bool(judged.search(figure))
        out = held and abs(change) > args.limit_ps
        print(f"{corner:<6} {figure:<28} {before:9.1f} {after:9.1f} {change:+7.1f}  "
              f"{'OUT' if out else 'yes' if held else 'reported'}")
        if out:
            misses.append(f"{figure} at the {corner} corner by {change:+.1f} ps")
    if misses:
        fail(f"{len(misses)} figures beyond {args.limit_ps:g} ps: {'; '.join(misses)}")
    print(f"{TAG}: PASS, every judged figure within {args.limit_ps:g} ps")


if __name__ == "__main__":
    main()
