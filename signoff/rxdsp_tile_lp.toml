# rxdsp_tile with its port register loaded only in its own slot, laid out anew
include = "signoff/rxdsp_tile.limits.toml"
design = "designs/rxdsp_tile_lp.json"

[files]
synth = "build/lp2/tile/synth.v"
def = "build/lp2/spare/6_final.def"
gds = "build/lp2/spare/rxdsp_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxdsp_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxdsp_tile_shift.sdc"]

# Scan is stitched after placement; functional mode compares with the enable low.
# Port budgets from the top's floorplan: 600 ps outside for the spine ports,
# 750 ps before dac_in and 700 ps after dac_out, half the period in shift mode.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["rst_n", "beat_*", "coef_*", "scan_in*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["dec_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["dac_in_*"]
modes = ["func"]
input_ns = [0.0, 0.75]

[[timing.port]]
name = ["dac_out_*"]
modes = ["func"]
output_ns = [0.0, 0.7]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

[power]
mode = "func"
workload = "test=workload"

# The tile's own bench reaches its ports, which the top's bench cannot see.
[[extra_bench]]
top = "rxdsp_tile_tb"
files = ["tb/rxdsp_tile_tb.sv"]
plusargs = ["+test=blocks", "+test=apply_edges", "+test=reset"]
timescale = "1ns/1ps"
