#!/usr/bin/env python3
# Scan shift and four-state simulation driver

import argparse
import glob
import os
import re
import subprocess

from layout_db import (connectivity_from_verilog, fail, port_bits, read_lef, read_verilog, run_main,
                       trace_chains)

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
FLAVORS = ("R", "L", "SL")

# Delay every register output of the kit's models by 20 ps. In a zero-delay
# clock tree of uneven depth a later flop can otherwise sample its neighbour's
# new value, depending on the simulator's event order.
FLOP_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)


def prepare_cell_models(source_dir, out_dir):
    files = sorted(glob.glob(os.path.join(source_dir, "asap7sc7p5t_*_RVT_*.v")))
    empty = os.path.join(source_dir, "empty.v")
    if not files or not os.path.exists(empty):
        fail(f"no cell models in {source_dir}")
    models = os.path.join(out_dir, "models")
    os.makedirs(models, exist_ok=True)
    written = []
    for path in files + [empty]:
        with open(path) as handle:
            text = handle.read()
        if "_SEQ_" in path:
            text, count = FLOP_OUTPUT.subn(r"\1buf #0.02 (\2, \3);", text)
            if count == 0:
                fail(f"{path}: no register output found to delay")
        for flavor in FLAVORS:
            name = os.path.basename(path)
            name = name.replace("_RVT_", f"_{flavor}VT_") if "_RVT_" in name else f"{flavor}_{name}"
            target = os.path.join(models, name)
            with open(target, "w") as handle:
                handle.write(text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavor} ")
                             .replace("_ASAP7_75t_R;", f"_ASAP7_75t_{flavor};")
                             .replace("_ASAP7_75t_R(", f"_ASAP7_75t_{flavor}("))
            written.append(target)
    return written


def evaluate(expression, parameters):
    text = expression
    for name, value in parameters.items():
        text = re.sub(rf"\b{name}\b", str(value), text)
    if not re.fullmatch(r"[0-9+\-*/() ]+", text):
        fail(f"cannot evaluate the range expression {expression!r}")
    return int(eval(text, {"__builtins__": {}}))


def rtl_ports(paths, top):
    # Read the ANSI header of the top module in RTL, with its parameters.
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
        match = re.search(rf"\bmodule\s+{top}\b\s*(#\s*\((.*?)\))?\s*\((.*?)\)\s*;", text, re.S)
        if not match:
            continue
        parameters = {}
        for name, value in re.findall(r"parameter\s+(?:integer\s+)?(\w+)\s*=\s*([^,)]+)", match.group(2) or ""):
            parameters[name] = evaluate(value.strip(), parameters)
        for name, value in re.findall(r"localparam\s+(?:integer\s+)?(\w+)\s*=\s*([^;]+);", text):
            try:
                parameters[name] = evaluate(value.strip(), parameters)
            except Exception:
                pass
        ports = []
        direction = None
        for declaration in match.group(3).split(","):
            words = declaration.strip()
            found = re.match(r"(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:signed)?\s*(\[[^\]]*\])?\s*(\w+)$", words)
            if found:
                direction = found.group(1)
                width = found.group(2)
                name = found.group(3)
            elif re.fullmatch(r"\w+", words) and direction:
                name = words
            else:
                fail(f"{path}: cannot read the port declaration {words!r} of {top}")
            if width:
                msb, lsb = width[1:-1].split(":")
                ports.append((name, direction, (evaluate(msb, parameters), evaluate(lsb, parameters))))
            else:
                ports.append((name, direction, None))
        return ports
    fail(f"module {top} is in none of the sources given")


def without_stubs(paths, out_dir):
    # Drop an empty module from one netlist where another netlist gives its body.
    bodies = {}
    for path in paths:
        for name, module in read_verilog([path]).items():
            if module.instances or module.assigns:
                bodies[name] = path
    kept = []
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        changed = text
        for name, module in read_verilog([path]).items():
            if not (module.instances or module.assigns) and bodies.get(name, path) != path:
                changed = re.sub(rf"^\s*module\s+\\?{re.escape(name)}\b.*?^\s*endmodule\b", "", changed,
                                 count=1, flags=re.M | re.S)
                print(f"sim_check: {path}: empty module {name} left out for the one in {bodies[name]}", flush=True)
        if changed != text:
            path = os.path.join(out_dir, "without_stubs_" + os.path.basename(path))
            with open(path, "w") as handle:
                handle.write(changed)
        kept.append(os.path.abspath(path))
    return kept


def netlist_ports(module):
    ports = []
    for name in module.ports:
        direction = module.directions.get(name)
        if direction is None:
            fail(f"module {module.name}: port {name} has no direction")
        ports.append((name, direction, module.widths.get(name)))
    return ports


def write_dut(ports, top, out_dir):
    lines = []
    inputs = []
    controls = []
    for name, direction, width in ports:
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"{kind} {declared}{name};")
        lines.append(f"`define HAS_{name}")
        if direction == "input" and name != "clk":
            inputs.append(name)
        size = abs(width[0] - width[1]) + 1 if width else 1
        if direction == "output" and (size == 1 or (name.endswith("resp") and size <= 2)):
            controls.append((name, size))
    if "clk" not in [port[0] for port in ports]:
        fail(f"{top} has no port clk")
    connections = ",\n  ".join(f".{name}({name})" for name, _, _ in ports)
    lines.append(f"{top} dut (\n  {connections}\n);")
    lines.append("task automatic tie_inputs;")
    lines.extend(f"  {name} = '0;" for name in inputs)
    lines.append("endtask")
    width = sum(size for _, size in controls)
    lines.append(f"localparam int CONTROL_BITS = {max(width, 1)};")
    if controls:
        lines.append(f"wire [CONTROL_BITS-1:0] control_outputs = {{{', '.join(name for name, _ in controls)}}};")
    else:
        lines.append("wire [CONTROL_BITS-1:0] control_outputs = 1'b0;")
    names = []
    for name, size in controls:
        names.extend([name] if size == 1 else [f"{name}[{bit}]" for bit in range(size - 1, -1, -1)])
    quoted = ", ".join(f'"{name}"' for name in names) or '""'
    lines.append(f"localparam string CONTROL_NAMES [CONTROL_BITS] = '{{{quoted}}};")
    with open(os.path.join(out_dir, "dut.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return [name for name, _ in controls]


def run(command, files, out_dir, top, summary):
    file_list = os.path.join(out_dir, "files.f")
    with open(file_list, "w") as handle:
        handle.write(f"+incdir+{out_dir}\n")
        handle.write("\n".join(files) + "\n")
    words = command.replace("FILE_LIST", file_list).replace("TOP_MODULE", top)
    log = os.path.join(out_dir, "simulation.log")
    print(f"sim_check: {words}", flush=True)
    with open(log, "w") as handle:
        process = subprocess.Popen(words, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, cwd=out_dir)
        seen = None
        for text in process.stdout:
            handle.write(text)
            if text.startswith(summary) or "Error" in text or "error" in text or "FAIL" in text:
                print(text.rstrip(), flush=True)
            if text.startswith(summary):
                seen = text.strip()
        code = process.wait()
    if code != 0:
        fail(f"the simulation exited with {code} (log {log})")
    if seen is None or not seen.endswith("PASS"):
        fail(f"the testbench gave no passing summary line (log {log})")
    return seen


def scan(args):
    library = read_lef(args.lef)
    modules = read_verilog(args.netlist)
    if args.top not in modules:
        fail(f"no module {args.top} in {', '.join(args.netlist)}")
    top = modules[args.top]

    # Trace each submodule with a scan chain first, then the top through them
    block_chains = {}
    for name, module in modules.items():
        if name == args.top or not any(port == "scan_in" for port in module.ports):
            continue
        count = len(port_bits(module, "scan_in"))
        graph = connectivity_from_verilog(module, library, modules)
        chains, problems = trace_chains(graph, library, count, modules)
        if problems:
            fail(f"module {name}: " + "; ".join(problems[:5]))
        block_chains[name] = {f"scan_in[{chain.index}]": (f"scan_out[{chain.index}]", chain.length, chain.inverted)
                              for chain in chains}
        print(f"sim_check: {name} chains {[chain.length for chain in chains]}", flush=True)
    count = len(port_bits(top, "scan_in"))
    graph = connectivity_from_verilog(top, library, modules)
    chains, problems = trace_chains(graph, library, count, modules, block_chains)
    if problems:
        fail("; ".join(problems[:5]))
    lengths = [chain.length for chain in chains]
    print(f"sim_check: {args.top} chains {lengths}, inverted {[int(chain.inverted) for chain in chains]}",
          flush=True)

    os.makedirs(args.out, exist_ok=True)
    write_dut(netlist_ports(top), args.top, args.out)
    with open(os.path.join(args.out, "chains.svh"), "w") as handle:
        handle.write(f"localparam int CHAINS = {count};\n")
        handle.write(f"localparam int MAX_LENGTH = {max(lengths)};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};\n")
        handle.write(f"localparam bit INVERTED [CHAINS] = "
                     f"'{{{', '.join(str(int(chain.inverted)) for chain in chains)}}};\n")
    files = prepare_cell_models(args.cell_models, args.out) + [os.path.abspath(path) for path in args.models]
    files += without_stubs(args.netlist, args.out)
    files.append(os.path.join(SCRIPTS, "scan_shift_tb.sv"))
    run(args.command, files, args.out, "scan_shift_tb", "scan_shift_tb:")
    return 0


def four_state(args):
    os.makedirs(args.out, exist_ok=True)
    if args.netlist:
        modules = read_verilog(args.netlist)
        if args.top not in modules:
            fail(f"no module {args.top} in {', '.join(args.netlist)}")
        ports = netlist_ports(modules[args.top])
        files = prepare_cell_models(args.cell_models, args.out) + without_stubs(args.netlist, args.out)
    else:
        ports = rtl_ports(args.rtl, args.top)
        files = [os.path.abspath(path) for path in args.rtl]
    files += [os.path.abspath(path) for path in args.models]
    controls = write_dut(ports, args.top, args.out)
    if not controls:
        fail(f"{args.top} has no control output to check")
    print(f"sim_check: {len(controls)} control outputs: {', '.join(controls)}", flush=True)
    files.append(os.path.join(SCRIPTS, "four_state_tb.sv"))
    run(args.command, files, args.out, "four_state_tb", "four_state_tb:")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scan shift and four-state simulations.")
    parser.add_argument("--command", required=True,
                        help="simulator command line, with FILE_LIST and TOP_MODULE where the file list and top go")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cell-models", help="folder of the kit's cell models")
    parser.add_argument("--model", dest="models", action="append", default=[], help="another simulation model, once a file")
    sub = parser.add_subparsers(dest="check", required=True)
    scan_parser = sub.add_parser("scan")
    scan_parser.add_argument("--netlist", nargs="+", required=True)
    scan_parser.add_argument("--lef", nargs="+", required=True)
    four_parser = sub.add_parser("four-state")
    four_parser.add_argument("--netlist", nargs="+")
    four_parser.add_argument("--rtl", nargs="+")
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)
    if args.check == "scan":
        if not args.cell_models:
            fail("a netlist needs --cell-models")
        return scan(args)
    if bool(args.netlist) == bool(args.rtl):
        fail("give either --netlist or --rtl")
    if args.netlist and not args.cell_models:
        fail("a netlist needs --cell-models")
    return four_state(args)


if __name__ == "__main__":
    run_main(main)
