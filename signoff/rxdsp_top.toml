include = "signoff/rxdsp_top.limits.toml"
design = "designs/rxdsp_top.json"
patience = 4

[files]
synth = "build/top/synth.v"
def = "build/top/6_final.def"
gds = "build/top/rxdsp_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxdsp_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxdsp_top_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "rxdsp_tile"
lef = "build/tile/rxdsp_tile.lef"
gds = "build/tile/rxdsp_tile.gds"
lib = { slow = "build/tile/rxdsp_tile_slow.lib", typical = "build/tile/rxdsp_tile_typical.lib", fast = "build/tile/rxdsp_tile_fast.lib" }

# Half the period outside every port in shift mode, and the project's own
# budgets for the phase and scan ports in functional mode.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["axi_clk_phase", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
reason = "outside resets, each taken into its own domain by a two-flop synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops are swapped to scan flops and stitched between the tiles' chains by the layout flow"

[power]
mode = "func"
workload = "test=workload"
