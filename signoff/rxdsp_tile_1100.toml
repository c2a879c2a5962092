# rxdsp_tile at the 1.1 GHz speed grade
include = "signoff/rxdsp_tile_1100.limits.toml"
design = "designs/rxdsp_tile_1100.json"

[files]
synth = "build/tile_1100/synth.v"
def = "build/tile_1100/6_final.def"
gds = "build/tile_1100/rxdsp_tile.gds"

# The grade keeps the 1.0 GHz tile's footprint: release 1.0's routed tile,
# built by the same make signoff, is the reference for the outline and pins.
[frozen]
start = "build/tile/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade drops into the 1.0 GHz top floorplan, so its outline, pins and pin order are the 1.0 GHz tile's"

[[mode]]
name = "func"
sdc = ["constraints/rxdsp_tile_1100_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxdsp_tile_1100_shift.sdc"]

# Scan is stitched after placement; functional mode compares with the enable low.
# Port budgets of the grade (constraints/rxdsp_tile_1100_budgets.tcl): 545 ps
# outside for the spine ports, 682 ps before dac_in and 636 ps after dac_out,
# half the shift period in shift mode.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["rst_n", "beat_*", "coef_*", "scan_in*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.545]

[[timing.port]]
name = ["dec_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.545]

[[timing.port]]
name = ["dac_in_*"]
modes = ["func"]
input_ns = [0.0, 0.682]

[[timing.port]]
name = ["dac_out_*"]
modes = ["func"]
output_ns = [0.0, 0.636]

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
