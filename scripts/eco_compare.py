#!/usr/bin/env python3
"""ECO changes between two DEF files of one design"""

import argparse
import hashlib
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP)")


def read_def(path):
    """Return the header sections, components and nets of a DEF file."""
    sections = {}
    components = {}
    nets = {}
    section = None
    text = []
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                word = stripped.split(" ", 1)[0]
                if word in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
                    section = word
                    text = []
                    statement = []
                    continue
                if word in ("DIEAREA", "ROW", "TRACKS", "GCELLGRID", "UNITS"):
                    sections.setdefault(word, []).append(stripped)
                continue
            if stripped == "END " + section:
                if section in ("SPECIALNETS", "PINS"):
                    sections[section] = hashlib.sha256("\n".join(text).encode()).hexdigest()
                section = None
                continue
            if section in ("SPECIALNETS", "PINS"):
                text.append(stripped)
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            whole = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", whole)
                if not match:
                    sys.exit(f"eco compare: unread component in {path}: {whole[:120]}")
                name, master, status, x, y, orient = match.groups()
                components[name] = (master, int(x), int(y), orient)
            elif section == "NETS":
                match = re.match(r"- (\S+)(.*)", whole)
                if not match:
                    sys.exit(f"eco compare: unread net in {path}: {whole[:120]}")
                name, rest = match.groups()
                pins = tuple(sorted(re.findall(r"\( (\S+ \S+) \)", rest.split("+", 1)[0])))
                wiring = rest.split("+", 1)[1] if "+" in rest else ""
                nets[name] = (pins, hashlib.sha256(wiring.encode()).hexdigest())
    if section is not None:
        sys.exit(f"eco compare: {path} ends inside {section}")
    for needed in ("DIEAREA", "PINS", "SPECIALNETS"):
        if needed not in sections:
            sys.exit(f"eco compare: {path} has no {needed} section")
    if not components or not nets:
        sys.exit(f"eco compare: {path} has no components or no nets")
    return sections, components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--list", type=int, default=40, help="names listed for each kind of change")
    args = parser.parse_args()

    print(f"eco compare: reading {args.start}")
    start_sections, start_cells, start_nets = read_def(args.start)
    print(f"eco compare: reading {args.final}")
    final_sections, final_cells, final_nets = read_def(args.final)

    # Outline, pins, rows and supply wiring
    failed = []
    for section in ("DIEAREA", "PINS", "ROW", "SPECIALNETS"):
        same = start_sections.get(section) == final_sections.get(section)
        print(f"eco compare: {section} {'unchanged' if same else 'CHANGED'}")
        if not same:
            failed.append(section)

    # Cells
    added = [name for name in final_cells if name not in start_cells]
    removed = [name for name in start_cells if name not in final_cells]
    resized = [name for name in final_cells if name in start_cells and final_cells[name][0] != start_cells[name][0]]
    moved = [name for name in final_cells if name in start_cells and final_cells[name][1:] != start_cells[name][1:]]
    kinds = {
        "cells added": [name for name in added if not FILL.match(final_cells[name][0])],
        "fill cells added": [name for name in added if FILL.match(final_cells[name][0])],
        "cells removed": [name for name in removed if not FILL.match(start_cells[name][0])],
        "fill cells removed": [name for name in removed if FILL.match(start_cells[name][0])],
        "cells resized": resized,
        "cells moved": moved,
    }
    for kind, names in kinds.items():
        print(f"eco compare: {kind} {len(names)}")
        for name in sorted(names)[: args.list]:
            master = (final_cells.get(name) or start_cells.get(name))[0]
            print(f"    {name} {master}")
    for kind in ("cells removed", "cells resized", "cells moved"):
        if kinds[kind]:
            failed.append(kind)

    # Nets
    new_nets = [name for name in final_nets if name not in start_nets]
    gone_nets = [name for name in start_nets if name not in final_nets]
    pins_changed = [name for name in final_nets if name in start_nets and final_nets[name][0] != start_nets[name][0]]
    router_moved = [name for name in final_nets
                    if name in start_nets and final_nets[name][0] == start_nets[name][0]
                    and final_nets[name][1] != start_nets[name][1]]
    for kind, names in (("nets added", new_nets), ("nets removed", gone_nets),
                        ("nets rerouted whose pins changed", pins_changed),
                        ("nets rerouted by the router alone", router_moved)):
        print(f"eco compare: {kind} {len(names)}")
        for name in sorted(names)[: args.list]:
            print(f"    {name}")
    print(f"eco compare: nets unchanged {len(final_nets) - len(new_nets) - len(pins_changed) - len(router_moved)}")

    if failed:
        print(f"eco compare: FAIL, changed: {', '.join(failed)}")
        return 1
    print("eco compare: PASS, no start cell moved, removed or resized; outline, pins, rows and supply wiring unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
