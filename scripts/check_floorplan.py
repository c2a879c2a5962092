#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import fnmatch
import re

from layout_db import (connectivity_from_def, fail, is_spacer, overlap, placed_box, read_def, read_lef,
                       read_spares, role, run_main, scan_enable_problems, settings_lines, spare_flop_problems,
                       trace_chains)

# Targets of the block specification, sections Targets and Floorplan
TILE_UTILIZATION = (55.0, 61.0)
TILE_ASPECT = (1.8, 2.2)
TILE_CELL = "rxdsp_tile"
SRAM_CELL = "fakeregfile_128x64"
MAX_CHANNEL = 12.0
CLOCK_PIN_TOLERANCE = 2.0
EDGE_TOLERANCE = 0.5

LEVELS = {
    "tile": {
        "signal_layers": "M6",
        "supply_layers": ("M6", ()),
        "chains": 4,
        "sides": [("clk", "S"), ("rst_n", "S"), ("beat_*", "S"), ("dec_*", "S"), ("coef_*", "S"),
                  ("scan_*", "S"), ("test_mode", "S"), ("dac_in_*", "W"), ("dac_out_*", "E")],
        "clock_pin": ("clk", "S"),
    },
    "top": {
        "signal_layers": "M7",
        "supply_layers": ("M9", ("M8", "M9")),
        "chains": 16,
        "sides": [("clk", "W"), ("rst_n", "W"), ("axi_rst_n", "W"), ("axi_clk_phase", "W"), ("adc_*", "W"),
                  ("s_axi_*", "W"), ("dac_in_*", "W"), ("fec_*", "E"), ("dac_out_*", "E"),
                  ("scan_*", "*"), ("test_mode", "*")],
        "clock_pin": None,
    },
}

SETTING_NAMES = {
    "utilization": ("utilization", "CORE_UTILIZATION"),
    "aspect": ("aspect_ratio", "CORE_ASPECT_RATIO"),
    "max_layer": ("top_layer", "MAX_ROUTING_LAYER"),
    "signal_layers": ("signal_layers",),
    "halo": ("macro_halo", "MACRO_PLACE_HALO"),
    "core_sites": ("core_sites",),
    "core_rows": ("core_rows",),
}


class Report:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def item(self, name, problems, summary):
        if problems:
            self.failures += 1
            print(f"FAIL  {name}: {summary}", flush=True)
            for problem in problems[:20]:
                print(f"      {problem}", flush=True)
            if len(problems) > 20:
                print(f"      ... and {len(problems) - 20} more", flush=True)
        else:
            self.passes += 1
            print(f"ok    {name}: {summary}", flush=True)


def read_settings(path):
    # Accept make-style (export NAME = VALUE) and Tcl-style (set NAME VALUE) lines.
    settings = {}
    for line in settings_lines(path):
        line = line.split("#", 1)[0].strip()
        match = re.match(r"^(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[:?]?=\s*(.*)$", line) or \
            re.match(r"^set\s+(?:::env\()?(\w+)\)?\s+(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip().strip('"{}')
    return settings


def setting(settings, key):
    if settings is None:
        return None
    for name in SETTING_NAMES[key]:
        if name in settings:
            return settings[name]
    return None


def layer_rank(library, layer):
    if layer not in library.routing_layers:
        fail(f"layer {layer} is not a routing layer of the technology LEF")
    return library.routing_layers.index(layer)


def pin_side(point, die):
    x, y = point
    distances = {"W": abs(x - die[0]), "E": abs(die[2] - x), "S": abs(y - die[1]), "N": abs(die[3] - y)}
    side = min(distances, key=distances.get)
    return side if distances[side] <= EDGE_TOLERANCE else None


def check_die(design, level, report):
    problems = []
    points = design.die_points
    if len(points) not in (2, 4) or (len(points) == 4 and len({x for x, _ in points}) != 2):
        problems.append(f"die area is not a rectangle: {points}")
    width = design.die[2] - design.die[0]
    height = design.die[3] - design.die[1]
    ratio = width / height
    summary = f"die {width:.2f} x {height:.2f} um, width to height {ratio:.2f}"
    if level == "tile" and not TILE_ASPECT[0] <= ratio <= TILE_ASPECT[1]:
        problems.append(f"width to height {ratio:.2f} is outside {TILE_ASPECT[0]} to {TILE_ASPECT[1]}")
    report.item("die", problems, summary)


def check_utilization(design, library, level, settings, report):
    if not design.rows:
        fail("the DEF has no rows")
    row_area = 0.0
    for row in design.rows:
        site = library.sites.get(row.site)
        if site is None:
            fail(f"site {row.site} is in no LEF given")
        row_area += row.count_x * row.count_y * site[0] * site[1]
    cell_area = 0.0
    tap_area = 0.0
    for component in design.components.values():
        macro = library.macros.get(component.cell)
        if macro is None:
            fail(f"cell {component.cell} of {component.name} is in no LEF given")
        if not macro.cls.startswith("CORE") or is_spacer(macro):
            continue
        area = macro.width * macro.height
        cell_area += area
        if "WELLTAP" in macro.cls:
            tap_area += area
    utilization = 100.0 * cell_area / row_area
    logic_only = 100.0 * (cell_area - tap_area) / row_area
    summary = (f"{utilization:.1f} % of {row_area:.0f} um2 of rows ({logic_only:.1f} % without taps), "
               f"{cell_area:.0f} um2 of cells")
    problems = []
    if level == "tile":
        low, high = TILE_UTILIZATION
        summary += f", band {low:.0f} to {high:.0f} %"
        if not low <= utilization <= high:
            problems.append(f"utilization {utilization:.1f} % is outside {low:.0f} to {high:.0f} %")
        if setting(settings, "core_sites") is not None or setting(settings, "core_rows") is not None:
            summary += check_fixed_core(design, library, settings, problems)
            report.item("utilization", problems, summary)
            return
        value = setting(settings, "utilization")
        if settings is not None and value is not None:
            percent = float(value) * (100.0 if float(value) <= 1.0 else 1.0)
            if not low <= percent <= high:
                problems.append(f"the flow sets utilization {percent:g} %, outside {low:.0f} to {high:.0f} %")
            summary += f", flow setting {percent:g} %"
        value = setting(settings, "aspect")
        if settings is not None and value is not None:
            ratio = 1.0 / float(value)
            if not TILE_ASPECT[0] <= ratio <= TILE_ASPECT[1]:
                problems.append(f"the flow sets aspect ratio {value} (height to width), not about 1:2")
    report.item("utilization", problems, summary)


def check_fixed_core(design, library, settings, problems):
    # A core fixed in sites and rows replaces the one sized from utilization and aspect ratio,
    # so the DEF must hold exactly those rows and their aspect must be about 2:1
    sites = setting(settings, "core_sites")
    rows = setting(settings, "core_rows")
    if sites is None or rows is None:
        problems.append("the flow fixes only one of core_sites and core_rows")
        return ""
    sites = int(sites)
    rows = int(rows)
    if len(design.rows) != rows:
        problems.append(f"the DEF has {len(design.rows)} rows where the flow fixes {rows}")
    for row in design.rows:
        if row.count_x * row.count_y != sites:
            problems.append(f"the row at y = {row.y:.3f} um has {row.count_x * row.count_y} sites "
                            f"where the flow fixes {sites}")
    site = library.sites[design.rows[0].site]
    width = sites * site[0]
    height = rows * site[1]
    ratio = width / height
    if not TILE_ASPECT[0] <= ratio <= TILE_ASPECT[1]:
        problems.append(f"the fixed core of {width:.2f} x {height:.2f} um has width to height {ratio:.2f}, "
                        f"outside {TILE_ASPECT[0]} to {TILE_ASPECT[1]}")
    return (f", flow fixes the core at {sites} sites by {rows} rows ({width:.2f} x {height:.2f} um, "
            f"width to height {ratio:.2f}) and does not use its utilization setting")


def check_pins(design, level, report):
    rules = LEVELS[level]["sides"]
    problems = []
    counts = {}
    for name, pin in sorted(design.pins.items()):
        if pin.use in ("POWER", "GROUND"):
            continue
        wanted = next((side for pattern, side in rules if fnmatch.fnmatchcase(name, pattern)), None)
        if wanted is None:
            problems.append(f"pin {name} has no side in the floorplan")
            continue
        if not pin.points:
            problems.append(f"pin {name} is not placed")
            continue
        for point in pin.points:
            side = pin_side(point, design.die)
            if side is None:
                problems.append(f"pin {name} at ({point[0]:.2f}, {point[1]:.2f}) is on no die edge")
            elif wanted != "*" and side != wanted:
                problems.append(f"pin {name} is on the {side} edge, not {wanted}")
            else:
                counts[side] = counts.get(side, 0) + 1
    clock = LEVELS[level]["clock_pin"]
    summary = ", ".join(f"{side} {count}" for side, count in sorted(counts.items()))
    if clock:
        pin = design.pins.get(clock[0])
        if pin is None or not pin.points:
            problems.append(f"clock pin {clock[0]} is missing or not placed")
        else:
            middle = (design.die[0] + design.die[2]) / 2
            offset = pin.points[0][0] - middle
            summary += f", {clock[0]} {offset:+.2f} um from the middle"
            if abs(offset) > CLOCK_PIN_TOLERANCE:
                problems.append(f"{clock[0]} is {offset:+.2f} um from the middle of its edge "
                                f"(at most {CLOCK_PIN_TOLERANCE} um)")
    report.item("pin sides", problems, summary or "no pins")


def check_pass_through_rows(design, report):
    tiles = tile_instances(design)
    rows = {}
    for name, component in tiles.items():
        number = int(name.rsplit("_", 1)[1])
        box = placed_box(component, design.library)
        low, high = rows.get(number < 8, (box[1], box[3]))
        rows[number < 8] = (min(low, box[1]), max(high, box[3]))
    if len(rows) != 2:
        report.item("pass-through pins", ["the two rows of tiles are not both placed"], "not checked")
        return
    problems = []
    for name, pin in design.pins.items():
        match = re.match(r"dac_(in|out)_data\[(\d+)\]$", name)
        if not match or not pin.points:
            continue
        north = int(match.group(2)) < 128
        low, high = rows[north]
        y = pin.points[0][1]
        if not low <= y <= high:
            row = "north" if north else "south"
            problems.append(f"pin {name} at y = {y:.2f} is not level with the {row} row ({low:.2f} to {high:.2f})")
    report.item("pass-through pins", problems, "each half level with its row of tiles")


def check_layers(design, library, level, settings, report):
    signal_top = LEVELS[level]["signal_layers"]
    supply_top, supply_needed = LEVELS[level]["supply_layers"]
    signal_limit = layer_rank(library, signal_top)
    supply_limit = layer_rank(library, supply_top)
    problems = []
    for name, pin in design.pins.items():
        limit = supply_limit if pin.use in ("POWER", "GROUND") else signal_limit
        for layer in pin.layers:
            if layer in library.routing_layers and library.routing_layers.index(layer) > limit:
                problems.append(f"pin {name} is on {layer}")
    routed = 0
    for net in design.nets.values():
        layers = [layer for layer in net.layers if layer in library.routing_layers]
        routed += bool(layers)
        for layer in layers:
            if library.routing_layers.index(layer) > signal_limit:
                problems.append(f"net {net.name} is routed on {layer}")
    supply_layers = set()
    for net in design.special_nets.values():
        for layer in net.layers:
            if layer in library.routing_layers:
                supply_layers.add(layer)
                if library.routing_layers.index(layer) > supply_limit:
                    problems.append(f"supply net {net.name} uses {layer}")
    for layer in supply_needed:
        if layer not in supply_layers:
            problems.append(f"no supply shape on {layer}")
    if settings is not None:
        value = setting(settings, "max_layer")
        if value is None:
            problems.append(f"the flow settings name no top routing layer ({' or '.join(SETTING_NAMES['max_layer'])})")
        elif value != signal_top:
            problems.append(f"the flow routes signals up to {value}, not {signal_top}")
        value = setting(settings, "signal_layers")
        if value is not None and value.split("-")[-1] != signal_top:
            problems.append(f"the flow's signal layers {value} do not end at {signal_top}")
    ordered = sorted(supply_layers, key=library.routing_layers.index)
    summary = (f"signals up to {signal_top} ({routed} of {len(design.nets)} nets routed), "
               f"supply on {', '.join(ordered) or 'nothing'}")
    report.item("routing layers", problems, summary)


def tile_instances(design):
    return {name: component for name, component in design.components.items() if component.cell == TILE_CELL}


def check_macros(design, library, level, report):
    macros = {name: component for name, component in design.components.items()
              if library.macros[component.cell].cls.startswith("BLOCK")}
    problems = []
    core = core_box(design, library)
    boxes = {}
    for name, component in macros.items():
        if component.status not in ("PLACED", "FIXED"):
            problems.append(f"macro {name} is not placed")
            continue
        box = placed_box(component, library)
        boxes[name] = box
        if box[0] < design.die[0] - 1e-6 or box[1] < design.die[1] - 1e-6 or \
                box[2] > design.die[2] + 1e-6 or box[3] > design.die[3] + 1e-6:
            problems.append(f"macro {name} reaches outside the die")
        symmetry = library.macros[component.cell].symmetry
        allowed = {"N", "R0"} | ({"FS", "MX"} if "X" in symmetry else set()) | \
            ({"FN", "MY"} if "Y" in symmetry else set()) | ({"S", "R180"} if {"X", "Y"} <= set(symmetry) else set())
        if component.orient not in allowed:
            problems.append(f"macro {name} has orientation {component.orient}, which its LEF symmetry does not allow")
        for value in (box[0], box[1]):
            if abs(value * 1000 - round(value * 1000)) > 1e-3:
                problems.append(f"macro {name} is off the manufacturing grid")
                break
    names = sorted(boxes)
    for first_index, first in enumerate(names):
        for second in names[first_index + 1:]:
            if overlap(boxes[first], boxes[second]):
                problems.append(f"macros {first} and {second} overlap")

    if level == "tile":
        if macros:
            problems.append(f"the tile holds {len(macros)} macros and should hold none")
        report.item("macros", problems, f"{len(macros)} macros")
        return

    tiles = tile_instances(design)
    srams = [name for name, component in macros.items() if component.cell == SRAM_CELL]
    expected = {f"u_tile_{index}" for index in range(16)}
    if set(tiles) != expected:
        missing = sorted(expected - set(tiles))
        extra = sorted(set(tiles) - expected)
        problems.append(f"tile instances differ from u_tile_0 to u_tile_15 (missing {missing}, extra {extra})")
    if len(srams) != 12:
        problems.append(f"{len(srams)} SRAMs instead of 12")
    channels = []
    for row, orient, numbers in (("north", ("N", "R0"), range(0, 8)), ("south", ("FS", "MX"), range(8, 16))):
        members = [f"u_tile_{number}" for number in numbers if f"u_tile_{number}" in boxes]
        for name in members:
            if design.components[name].orient not in orient:
                problems.append(f"{name} in the {row} row has orientation {design.components[name].orient}, "
                                f"not {orient[1]}")
        ys = {round(boxes[name][1], 3) for name in members}
        if len(ys) > 1:
            problems.append(f"the {row} row is not on one line: y = {sorted(ys)}")
        for west, east in zip(members, members[1:]):
            gap = boxes[east][0] - boxes[west][2]
            channels.append(gap)
            if gap < 0:
                problems.append(f"{east} is not east of {west}")
            elif gap > MAX_CHANNEL + 1e-6:
                problems.append(f"channel between {west} and {east} is {gap:.2f} um (at most {MAX_CHANNEL} um)")
    if all(name in boxes for name in ("u_tile_0", "u_tile_8")) and boxes["u_tile_0"][1] <= boxes["u_tile_8"][3]:
        problems.append("the north row of tiles is not above the south row")
    summary = f"{len(tiles)} tiles, {len(srams)} SRAMs"
    if channels:
        summary += f", channels {min(channels):.2f} to {max(channels):.2f} um"
    if core:
        for name, box in boxes.items():
            if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
                problems.append(f"macro {name} reaches outside the core")
    report.item("macros", problems, summary)


def core_box(design, library):
    boxes = []
    for row in design.rows:
        site = library.sites.get(row.site)
        if site is None:
            continue
        boxes.append((row.x, row.y, row.x + row.count_x * site[0], row.y + row.count_y * site[1]))
    if not boxes:
        return None
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def check_keepouts(design, library, halo, report):
    # Standard cells stay out of hard placement blockages and out of each macro's halo.
    zones = [("blockage", rect) for kind, rect in design.placement_blockages if kind == "HARD"]
    problems = []
    for name, component in design.components.items():
        if not library.macros[component.cell].cls.startswith("BLOCK"):
            continue
        box = placed_box(component, library)
        margins = component.halo if component.halo else (halo, halo, halo, halo)
        if max(margins) <= 0:
            problems.append(f"macro {name} has no keep-out")
        zones.append((f"halo of {name}", (box[0] - margins[0], box[1] - margins[1],
                                          box[2] + margins[2], box[3] + margins[3])))
    for name, component in design.components.items():
        macro = library.macros[component.cell]
        if not macro.cls.startswith("CORE") or component.status not in ("PLACED", "FIXED"):
            continue
        box = placed_box(component, library)
        for label, zone in zones:
            if overlap(box, zone):
                problems.append(f"{name} ({component.cell}) lies in the {label}")
                break
    report.item("keep-outs", problems, f"{len(zones)} keep-out areas, halo {halo} um where the DEF gives none")


def check_supply(design, library, report):
    # Every supply pin of every instance must be on a supply net.
    wildcard = {}
    explicit = set()
    for net in design.special_nets.values():
        for instance, pin in net.connections:
            if instance == "*":
                wildcard.setdefault(pin, net.name)
            else:
                explicit.add((instance, pin))
    for net in design.nets.values():
        for instance, pin in net.connections:
            explicit.add((instance, pin))
    problems = []
    for name, component in design.components.items():
        for pin_name, pin in library.macros[component.cell].pins.items():
            if pin.use not in ("POWER", "GROUND"):
                continue
            if (name, pin_name) not in explicit and pin_name not in wildcard:
                problems.append(f"{name}/{pin_name} is on no supply net")
    if not design.special_nets:
        problems.append("the DEF has no supply nets")
    report.item("supply pins", problems, f"supply nets {', '.join(sorted(design.special_nets)) or 'none'}")


def check_scan(design, library, level, tile_chain_count, spares, report):
    graph = connectivity_from_def(design, library)
    count = LEVELS[level]["chains"]
    block_chains = {}
    if level == "top":
        # A tile is a block whose chain j runs from scan_in[j] to scan_out[j].
        block_chains[TILE_CELL] = {f"scan_in[{j}]": (f"scan_out[{j}]", 1, False) for j in range(tile_chain_count)}
    chains, problems = trace_chains(graph, library, count, block_chains=block_chains)

    # Take listed spare flops out of the chains and out of the flop count
    accepted, spare_problems = spare_flop_problems(graph, library, spares)
    problems.extend(spare_problems)
    chained_spares = set()
    for chain in chains:
        kept = []
        for element in chain.elements:
            if element[0] == "flop" and element[1] in spares:
                problems.append(f"spare flop {element[1]} is on chain {chain.index}")
                chained_spares.add(element[1])
                chain.length -= 1
            else:
                kept.append(element)
        chain.elements = kept

    flops = {name for name, cell in graph.cells.items()
             if role(cell, library) in ("scan_flop", "flop") and name not in accepted | chained_spares}
    plain = sorted(name for name in flops if role(graph.cells[name], library) == "flop")
    for name in plain[:50]:
        problems.append(f"{name} ({graph.cells[name]}) is not a scan flop")
    seen = {}
    for chain in chains:
        for element in chain.elements:
            key = element[1] if element[0] == "flop" else (element[1], element[2])
            if key in seen:
                problems.append(f"{key} is on chains {seen[key]} and {chain.index}")
            seen[key] = chain.index
    on_chain = {key for key in seen if isinstance(key, str)}
    missing = sorted(flops - on_chain)
    for name in missing[:50]:
        problems.append(f"{name} is on no chain")
    if level == "top":
        for name, component in design.components.items():
            if component.cell != TILE_CELL:
                continue
            for j in range(tile_chain_count):
                if (name, f"scan_in[{j}]") not in seen:
                    problems.append(f"{name} chain {j} is on no top chain")
        for chain in chains:
            own = [element[1] for element in chain.elements if element[0] == "block"]
            if own and set(own) != {f"u_tile_{chain.index}"}:
                problems.append(f"chain {chain.index} runs through {sorted(set(own))}, not u_tile_{chain.index}")
    problems.extend(scan_enable_problems(graph, library, exempt=accepted))

    lengths = [chain.length for chain in chains]
    flop_counts = [sum(1 for element in chain.elements if element[0] == "flop") for chain in chains]
    summary = (f"{len(chains)} chains, {len(flops)} flops, own flops per chain {min(flop_counts, default=0)} "
               f"to {max(flop_counts, default=0)}")
    if level == "top":
        summary += f", tile segments per chain {[length - own for length, own in zip(lengths, flop_counts)]}"
    if spares:
        summary += f", {len(accepted)} listed spare flops tied off and left out"
    report.item("scan chains", problems, summary)
    return chains


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan targets.")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--settings", help="the flow's settings file for this level")
    parser.add_argument("--halo", type=float, help="keep-out around macros where the DEF gives none "
                        "(default: the flow's macro halo setting)")
    parser.add_argument("--tile-chains", type=int, default=4)
    parser.add_argument("--chains-out", help="write the traced chains here (instance per line)")
    parser.add_argument("--spares", help="the spare stage's list of spare cells")
    args = parser.parse_args()

    print(f"check_floorplan: {args.level} {args.def_file}", flush=True)
    library = read_lef(args.lef)
    if not library.routing_layers:
        fail("no routing layers in the LEFs given: the technology LEF must come first")
    design = read_def(args.def_file)
    design.library = library
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in design.sections:
            fail(f"{args.def_file} has no {name} section")
    unknown = sorted({component.cell for component in design.components.values()} - set(library.macros))
    if unknown:
        fail(f"cells {', '.join(unknown[:5])} are in no LEF given")
    settings = read_settings(args.settings) if args.settings else None
    print(f"read {len(design.components)} components, {len(design.pins)} pins, {len(design.nets)} nets", flush=True)
    spares = {}
    if args.spares:
        spares = read_spares(args.spares)
        if not spares:
            fail(f"{args.spares} lists no spare cell")
        flops = sum(1 for spare in spares.values() if spare.role == "flop")
        print(f"read {len(spares)} spare cells from {args.spares}, {flops} of them flops", flush=True)

    report = Report()
    check_die(design, args.level, report)
    check_utilization(design, library, args.level, settings, report)
    check_pins(design, args.level, report)
    if args.level == "top":
        check_pass_through_rows(design, report)
    check_layers(design, library, args.level, settings, report)
    check_macros(design, library, args.level, report)
    halo = args.halo
    if halo is None:
        value = setting(settings, "halo")
        halo = float(value.split()[0]) if value else 0.0
    check_keepouts(design, library, halo, report)
    check_supply(design, library, report)
    chains = check_scan(design, library, args.level, args.tile_chains, spares, report)

    if args.chains_out:
        with open(args.chains_out, "w") as handle:
            for chain in chains:
                handle.write(f"chain {chain.index} length {chain.length} inverted {int(chain.inverted)}\n")
                for element in chain.elements:
                    handle.write(" ".join(str(part) for part in element) + "\n")

    print(f"check_floorplan: {report.passes} passed, {report.failures} failed", flush=True)
    return 1 if report.failures else 0


if __name__ == "__main__":
    run_main(main)
