include = "signoff/rxdsp_tile.limits.toml"
design = "designs/rxdsp_tile.json"

[files]
synth = "build/tile/synth.v"
def = "build/tile/6_final.def"
gds = "build/tile/rxdsp_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxdsp_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxdsp_tile_shift.sdc"]

# Scan is stitched after placement; functional mode compares with the enable low.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

[power]
mode = "func"
workload = "test=workload"
