#!/usr/bin/env python3
# Hold cells on scan links

import argparse

from layout_db import connectivity_from_def, fail, read_def, read_lef, role, run_main, trace_chains

TAG = "link cells"


def cells_between(graph, library, net, target):
    # Buffers and inverters on the way from a net to one scan input
    stack = [(net, [])]
    while stack:
        current, path = stack.pop()
        for instance, pin in graph.loads.get(current, []):
            if (instance, pin) == target:
                return path
            if instance == "PORT":
                continue
            if role(graph.cells[instance], library) in ("buffer", "inverter") and pin == "A":
                stack.append((graph.pin_net[(instance, "Y")], path + [instance]))
    return None


def main():
    parser = argparse.ArgumentParser(description="List the hold cells that delay scan links.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = read_lef(args.lef)
    graph = connectivity_from_def(read_def(args.def_file), library)
    chains, problems = trace_chains(graph, library, args.chains)
    if problems:
        fail(f"{TAG}: {problems[0]}")
    names = []
    links = 0
    for chain in chains:
        flops = [element[1] for element in chain.elements]
        for this, following in zip(flops, flops[1:]):
            path = cells_between(graph, library, graph.pin_net[(this, "QN")], (following, "SI"))
            if path is None:
                fail(f"{TAG}: no path from {this}/QN to {following}/SI")
            links += 1
            names.extend(name for name in path if name.startswith("hold"))
    with open(args.out, "w") as handle:
        handle.write("".join(f"{name}\n" for name in names))
    print(f"{TAG}: {len(names)} hold cells on {links} scan links, written to {args.out}")


if __name__ == "__main__":
    run_main(main)
