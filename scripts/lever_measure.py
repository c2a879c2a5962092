#!/usr/bin/env python3
# Tile power by lever, before and after

import argparse
import csv
import fnmatch
import sys

TAG = "lever measure"

# Each lever's cells, by instance name; the first group that matches takes a cell
GROUPS = [
    ("port register", ["beat_data_q*"]),
    ("input stage copy", ["u_input.beat*"]),
    ("detector level tables", ["u_detector_*.u_branch_metric.g_prev*.level_q[[]*"]),
    ("decision word", ["u_packer.word_q*"]),
    ("new clock gates", ["g_beat_port*.u_gate.*", "u_detector_*.u_branch_metric.u_level_gate.*", "u_packer.u_word_gate.*"]),
    ("clock buffers", ["clkbuf*"]),
    ("hold cells", ["hold*"]),
    ("port buffers", ["input*"]),
]


def fail(message):
    print(f"{TAG}: FAIL, {message}")
    sys.exit(1)


def read_table(path):
    totals = {name: [0, 0.0] for name, _ in GROUPS}
    totals["other"] = [0, 0.0]
    total = 0.0
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            if reader.fieldnames is None or not {"instance", "total_w"} <= set(reader.fieldnames):
                fail(f"{path} has no instance and total_w columns")
            for number, row in enumerate(reader, start=2):
                try:
                    power = float(row["total_w"]) * 1e3
                except (TypeError, ValueError):
                    fail(f"{path}:{number}: no power")
                name = row["instance"]
                group = next((group for group, patterns in GROUPS
                              if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)), "other")
                totals[group][0] += 1
                totals[group][1] += power
                total += power
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    return totals, total


def main():
    parser = argparse.ArgumentParser(description="Split two tiles' workload power by lever.")
    parser.add_argument("--before", required=True, help="instance table of the start tile's sign-off run")
    parser.add_argument("--after", required=True, help="instance table of the new tile's sign-off run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before, before_total = read_table(args.before)
    after, after_total = read_table(args.after)
    rows = [name for name, _ in GROUPS] + ["other"]
    lines = ["part\tcells_before\tcells_after\tbefore_mw\tafter_mw\tsaving_mw"]
    print(f"{TAG}: {args.after} against {args.before}")
    print(f"{'part':<24} {'cells':>13} {'before':>8} {'after':>8} {'saving':>8}")
    for name in rows:
        count_before, power_before = before[name]
        count_after, power_after = after[name]
        lines.append(f"{name}\t{count_before}\t{count_after}\t{power_before:.4f}\t{power_after:.4f}\t{power_before - power_after:.4f}")
        print(f"{name:<24} {count_before:>6}/{count_after:<6} {power_before:8.4f} {power_after:8.4f} {power_before - power_after:8.4f}")
    lines.append(f"tile\t-\t-\t{before_total:.4f}\t{after_total:.4f}\t{before_total - after_total:.4f}")
    print(f"{'tile':<24} {'':>13} {before_total:8.4f} {after_total:8.4f} {before_total - after_total:8.4f}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
