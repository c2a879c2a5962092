#!/usr/bin/env python3
# Level views against the layout

import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"^view: (from|to) (\S+) (setup|hold) (?:(-?[0-9.]+) ps, (.*?)(, through an SRAM)?|none)$")


# Read every path line of one session. A missing log or an unparsed line fails.
def read_paths(path):
    if not path.is_file():
        raise ValueError(f"no log {path}")
    found = {}
    for line in path.read_text().splitlines():
        if line.startswith("view:"):
            match = LINE.match(line)
            if not match:
                raise ValueError(f"{path}: unparsed line: {line}")
            direction, port, check, value, other, sram = match.groups()
            found[(direction, port, check)] = (float(value) if value else None, other or "", bool(sram))
    if not found:
        raise ValueError(f"{path}: no paths")
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare paths through a level's views with its layout")
    parser.add_argument("--logs", required=True, type=Path)
    parser.add_argument("--session", action="append", required=True, help="level,corner")
    args = parser.parse_args()

    rows = []
    failures = []
    for session in args.session:
        level, corner = session.split(",")
        try:
            layout = read_paths(args.logs / f"{level}_{corner}_layout.log")
            view = read_paths(args.logs / f"{level}_{corner}_view.log")
        except ValueError as error:
            failures.append(str(error))
            continue
        if set(layout) != set(view):
            failures.append(f"{level} {corner}: the layout and the view report different paths")
            continue
        for key in layout:
            direction, port, check = key
            layout_slack, other, layout_sram = layout[key]
            view_slack, _, view_sram = view[key]
            if layout_slack is None or view_slack is None:
                failures.append(f"{level} {corner} {direction} {port} {check}: no path on one side")
                continue
            path = f"{port} to {other}" if direction == "from" else f"{other} to {port}"
            note = "estimate (SRAM)" if layout_sram or view_sram else ""
            rows.append((level, corner, path, check, layout_slack, view_slack, view_slack - layout_slack, note))
            print(f"handoff_views: {level} {corner} {path} {check}: layout {layout_slack:.3f} ps, "
                  f"view {view_slack:.3f} ps {note}")

    if rows:
        widths = [5, 7, max(len(row[2]) for row in rows), 5, 10, 10, 9, 15]
        rule = "  ".join("=" * width for width in widths)
        heads = ["Level", "Corner", "Path", "Check", "Layout", "View", "View -", "Note"]
        print()
        print(rule)
        print("  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip())
        print("  ".join(head.ljust(width) for head, width in
                        zip(["", "", "", "", "(ps)", "(ps)", "layout", ""], widths)).rstrip())
        print(rule)
        for level, corner, path, check, layout_slack, view_slack, difference, note in rows:
            cells = [level, corner, path, check, f"{layout_slack:.3f}", f"{view_slack:.3f}", f"{difference:+.3f}", note]
            print("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
        print(rule)
    if failures:
        for failure in failures:
            print(f"handoff_views: FAIL, {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
