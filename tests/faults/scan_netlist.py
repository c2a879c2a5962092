#!/usr/bin/env python3
# Small scan netlists for the scan checks

import argparse
import os

LENGTHS = (3, 5, 4, 2)
TOP_CHAINS = 2


def tile(fault):
    lines = ["module rxdsp_tile (clk, rst_n, scan_en, test_mode, scan_in, scan_out, dec_valid, dac_out_valid);",
             " input clk;", " input rst_n;", " input scan_en;", " input test_mode;", " input [3:0] scan_in;",
             " output [3:0] scan_out;", " output dec_valid;", " output dac_out_valid;"]
    body = []
    wires = ["clk_1", "clk_2", "clk_3", "clk_4", "clk_gated", "scan_enable", "gate_enable", "valid_n", "functional"]

    # Build a clock tree of uneven depth
    body.append(" BUFx4_ASAP7_75t_R clock_1 (.A(clk), .Y(clk_1));")
    for level in range(2, 5):
        body.append(f" BUFx4_ASAP7_75t_R clock_{level} (.A(clk_{level - 1}), .Y(clk_{level}));")
    body.append(" BUFx2_ASAP7_75t_R scan_enable_buffer (.A(scan_en), .Y(scan_enable));")
    gate_se = "1'b0" if fault == "gated" else "scan_enable"
    body.append(" INVx1_ASAP7_75t_R mode_inverter (.A(test_mode), .Y(functional));")
    body.append(" AND2x2_ASAP7_75t_R gate_logic (.A(rst_n), .B(functional), .Y(gate_enable));")
    body.append(f" ICGx1_ASAP7_75t_R clock_gate (.CLK(clk_1), .ENA(gate_enable), .SE({gate_se}), .GCLK(clk_gated));")

    # Chain flops, the earlier ones on shallow leaves and the later on deep ones
    for chain, length in enumerate(LENGTHS):
        source = f"scan_in[{chain}]"
        for position in range(length):
            clock = "clk_1" if position % 2 == 0 else "clk_4"
            if chain == 3:
                clock = "clk_gated"
            output = f"chain{chain}_q{position}"
            wires.append(output)
            si = source
            if fault == "broken" and chain == 2 and position == 2:
                si = "1'b0"
            body.append(f" SDFHx1_ASAP7_75t_R chain{chain}_flop{position} (.CLK({clock}), .D(rst_n), "
                        f".SE(scan_enable), .SI({si}), .QN({output}));")
            source = output
            if chain == 1 and position == 1:
                wires.append("chain1_inverted")
                body.append(" INVx1_ASAP7_75t_R chain1_inverter (.A(chain1_q1), .Y(chain1_inverted));")
                source = "chain1_inverted"
            if chain == 2 and position == 0:
                wires.append("chain2_held")
                body.append(" HB1xp67_ASAP7_75t_R chain2_hold (.A(chain2_q0), .Y(chain2_held));")
                source = "chain2_held"
        body.append(f" BUFx2_ASAP7_75t_R scan_out_buffer{chain} (.A({source}), .Y(scan_out[{chain}]));")

    # Functional outputs
    body.append(" SDFHx1_ASAP7_75t_R valid_flop (.CLK(clk_1), .D(rst_n), .SE(scan_enable), .SI(1'b0), .QN(valid_n));")
    body.append(" INVx1_ASAP7_75t_R valid_inverter (.A(valid_n), .Y(dec_valid));")
    body.append(" INVx1_ASAP7_75t_R pass_inverter (.A(chain0_q0), .Y(dac_out_valid));")
    lines += [f" wire {name};" for name in wires] + body + ["endmodule", ""]
    return "\n".join(lines)


def top():
    lines = ["module rxdsp_top (clk, rst_n, scan_en, test_mode, scan_in, scan_out, fec_valid);",
             " input clk;", " input rst_n;", " input scan_en;", " input test_mode;",
             f" input [{TOP_CHAINS - 1}:0] scan_in;", f" output [{TOP_CHAINS - 1}:0] scan_out;", " output fec_valid;",
             " wire scan_enable;", " wire clk_top;"]
    body = [" BUFx4_ASAP7_75t_R clock_top (.A(clk), .Y(clk_top));",
            " BUFx2_ASAP7_75t_R scan_enable_buffer (.A(scan_en), .Y(scan_enable));"]
    for chain in range(TOP_CHAINS):
        names = [f"tile{chain}_in", f"tile{chain}_out", f"tile{chain}_dec", f"tile{chain}_pass", f"top{chain}_q"]
        lines += [f" wire [3:0] {names[0]};", f" wire [3:0] {names[1]};", f" wire {names[2]};", f" wire {names[3]};",
                  f" wire {names[4]};"]
        body.append(f" assign {names[0]}[0] = scan_in[{chain}];")
        for segment in range(1, 4):
            body.append(f" assign {names[0]}[{segment}] = {names[1]}[{segment - 1}];")
        body.append(f" rxdsp_tile u_tile_{chain} (.clk(clk_top), .rst_n(rst_n), .scan_en(scan_enable), "
                    f".test_mode(test_mode), .scan_in({names[0]}), .scan_out({names[1]}), .dec_valid({names[2]}), "
                    f".dac_out_valid({names[3]}));")
        body.append(f" SDFHx1_ASAP7_75t_R top{chain}_flop (.CLK(clk), .D(rst_n), .SE(scan_enable), "
                    f".SI({names[1]}[3]), .QN({names[4]}));")
        body.append(f" INVx1_ASAP7_75t_R top{chain}_out (.A({names[4]}), .Y(scan_out[{chain}]));")
    body.append(" AND2x2_ASAP7_75t_R valid_logic (.A(tile0_dec), .B(tile1_dec), .Y(fec_valid));")
    return "\n".join(lines + body + ["endmodule", ""])


def main():
    parser = argparse.ArgumentParser(description="Write small scan netlists, good and damaged.")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name, text in (("tile.v", tile(None)), ("tile_broken.v", tile("broken")), ("tile_gated.v", tile("gated")),
                       ("top.v", top())):
        path = os.path.join(args.out, name)
        with open(path, "w") as handle:
            handle.write(text)
        print(f"scan_netlist: wrote {path}")


if __name__ == "__main__":
    main()
