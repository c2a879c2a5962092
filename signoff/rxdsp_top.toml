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

# The register map has only byte-wide registers on word addresses.
[[allow]]
what = "unread_input"
names = [
    "s_axi_awaddr[0]",
    "s_axi_awaddr[1]",
    "s_axi_araddr[0]",
    "s_axi_araddr[1]",
    "s_axi_wdata[8]",
    "s_axi_wdata[9]",
    "s_axi_wdata[10]",
    "s_axi_wdata[11]",
    "s_axi_wdata[12]",
    "s_axi_wdata[13]",
    "s_axi_wdata[14]",
    "s_axi_wdata[15]",
    "s_axi_wdata[16]",
    "s_axi_wdata[17]",
    "s_axi_wdata[18]",
    "s_axi_wdata[19]",
    "s_axi_wdata[20]",
    "s_axi_wdata[21]",
    "s_axi_wdata[22]",
    "s_axi_wdata[23]",
    "s_axi_wdata[24]",
    "s_axi_wdata[25]",
    "s_axi_wdata[26]",
    "s_axi_wdata[27]",
    "s_axi_wdata[28]",
    "s_axi_wdata[29]",
    "s_axi_wdata[30]",
    "s_axi_wdata[31]",
    "s_axi_wstrb[1]",
    "s_axi_wstrb[2]",
    "s_axi_wstrb[3]",
]
reason = "the AXI4-Lite register map decodes word addresses and holds 8-bit registers, so address bits 1:0, write data bits 31:8 and write strobes 3:1 are ignored (the interface description's register map)"

# In mission mode the scan inputs feed only the scan flops' SI pins, which
# scan_en holds off; the mode's constraints cut them (see the SDC).
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan_in only matters while shifting; in mission mode scan_en holds every scan flop on its functional input"

# The axi_clk divider takes its clock early on purpose, so that the axi_clk
# registers behind it line up with the clk registers.
[[timing.offset]]
name = ["u_clock_reset.axi_divider_q*"]
reason = "the divider that makes axi_clk is clocked from an early point of the tree to make up for its own clock-to-output and the clock mux, which keeps the axi_clk registers within the core skew; axi_clk_phase meets its budget against that earlier edge"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops are swapped to scan flops and stitched between the tiles' chains by the layout flow"

[power]
mode = "func"
workload = "test=workload"
# Bumps on M9 in a 30 um checkerboard of VDD and VSS, each feeding the straps
# of its net under its 16 um pad (flow/top_ir.tcl lays them out)
sources.VDD = [
    ["M9", 18.080, 19.110], ["M9", 24.080, 19.110], ["M9", 30.080, 19.110], ["M9", 78.080, 19.110],
    ["M9", 84.080, 19.110], ["M9", 90.080, 19.110], ["M9", 138.080, 19.110], ["M9", 144.080, 19.110],
    ["M9", 150.080, 19.110], ["M9", 198.080, 19.110], ["M9", 204.080, 19.110], ["M9", 210.080, 19.110],
    ["M9", 258.080, 19.110], ["M9", 264.080, 19.110], ["M9", 270.080, 19.110], ["M9", 318.080, 19.110],
    ["M9", 324.080, 19.110], ["M9", 330.080, 19.110], ["M9", 378.080, 19.110], ["M9", 384.080, 19.110],
    ["M9", 390.080, 19.110], ["M9", 438.080, 19.110], ["M9", 444.080, 19.110], ["M9", 450.080, 19.110],
    ["M9", 498.080, 19.110], ["M9", 504.080, 19.110], ["M9", 510.080, 19.110], ["M9", 558.080, 19.110],
    ["M9", 564.080, 19.110], ["M9", 570.080, 19.110], ["M9", 618.080, 19.110], ["M9", 624.080, 19.110],
    ["M9", 630.080, 19.110], ["M9", 678.080, 19.110], ["M9", 684.080, 19.110], ["M9", 690.080, 19.110],
    ["M9", 738.080, 19.110], ["M9", 744.080, 19.110], ["M9", 750.080, 19.110], ["M9", 798.080, 19.110],
    ["M9", 804.080, 19.110], ["M9", 810.080, 19.110], ["M9", 858.080, 19.110], ["M9", 864.080, 19.110],
    ["M9", 870.080, 19.110], ["M9", 48.080, 49.110], ["M9", 54.080, 49.110], ["M9", 60.080, 49.110],
    ["M9", 108.080, 49.110], ["M9", 114.080, 49.110], ["M9", 120.080, 49.110], ["M9", 168.080, 49.110],
    ["M9", 174.080, 49.110], ["M9", 180.080, 49.110], ["M9", 228.080, 49.110], ["M9", 234.080, 49.110],
    ["M9", 240.080, 49.110], ["M9", 288.080, 49.110], ["M9", 294.080, 49.110], ["M9", 300.080, 49.110],
    ["M9", 348.080, 49.110], ["M9", 354.080, 49.110], ["M9", 360.080, 49.110], ["M9", 408.080, 49.110],
    ["M9", 414.080, 49.110], ["M9", 420.080, 49.110], ["M9", 468.080, 49.110], ["M9", 474.080, 49.110],
    ["M9", 480.080, 49.110], ["M9", 528.080, 49.110], ["M9", 534.080, 49.110], ["M9", 540.080, 49.110],
    ["M9", 588.080, 49.110], ["M9", 594.080, 49.110], ["M9", 600.080, 49.110], ["M9", 648.080, 49.110],
    ["M9", 654.080, 49.110], ["M9", 660.080, 49.110], ["M9", 708.080, 49.110], ["M9", 714.080, 49.110],
    ["M9", 720.080, 49.110], ["M9", 768.080, 49.110], ["M9", 774.080, 49.110], ["M9", 780.080, 49.110],
    ["M9", 828.080, 49.110], ["M9", 834.080, 49.110], ["M9", 840.080, 49.110], ["M9", 18.080, 79.110],
    ["M9", 24.080, 79.110], ["M9", 30.080, 79.110], ["M9", 78.080, 79.110], ["M9", 84.080, 79.110],
    ["M9", 90.080, 79.110], ["M9", 138.080, 79.110], ["M9", 144.080, 79.110], ["M9", 150.080, 79.110],
    ["M9", 198.080, 79.110], ["M9", 204.080, 79.110], ["M9", 210.080, 79.110], ["M9", 258.080, 79.110],
    ["M9", 264.080, 79.110], ["M9", 270.080, 79.110], ["M9", 318.080, 79.110], ["M9", 324.080, 79.110],
    ["M9", 330.080, 79.110], ["M9", 378.080, 79.110], ["M9", 384.080, 79.110], ["M9", 390.080, 79.110],
    ["M9", 438.080, 79.110], ["M9", 444.080, 79.110], ["M9", 450.080, 79.110], ["M9", 498.080, 79.110],
    ["M9", 504.080, 79.110], ["M9", 510.080, 79.110], ["M9", 558.080, 79.110], ["M9", 564.080, 79.110],
    ["M9", 570.080, 79.110], ["M9", 618.080, 79.110], ["M9", 624.080, 79.110], ["M9", 630.080, 79.110],
    ["M9", 678.080, 79.110], ["M9", 684.080, 79.110], ["M9", 690.080, 79.110], ["M9", 738.080, 79.110],
    ["M9", 744.080, 79.110], ["M9", 750.080, 79.110], ["M9", 798.080, 79.110], ["M9", 804.080, 79.110],
    ["M9", 810.080, 79.110], ["M9", 858.080, 79.110], ["M9", 864.080, 79.110], ["M9", 870.080, 79.110],
    ["M9", 48.080, 109.110], ["M9", 54.080, 109.110], ["M9", 60.080, 109.110], ["M9", 108.080, 109.110],
    ["M9", 114.080, 109.110], ["M9", 120.080, 109.110], ["M9", 168.080, 109.110], ["M9", 174.080, 109.110],
    ["M9", 180.080, 109.110], ["M9", 228.080, 109.110], ["M9", 234.080, 109.110], ["M9", 240.080, 109.110],
    ["M9", 288.080, 109.110], ["M9", 294.080, 109.110], ["M9", 300.080, 109.110], ["M9", 348.080, 109.110],
    ["M9", 354.080, 109.110], ["M9", 360.080, 109.110], ["M9", 408.080, 109.110], ["M9", 414.080, 109.110],
    ["M9", 420.080, 109.110], ["M9", 468.080, 109.110], ["M9", 474.080, 109.110], ["M9", 480.080, 109.110],
    ["M9", 528.080, 109.110], ["M9", 534.080, 109.110], ["M9", 540.080, 109.110], ["M9", 588.080, 109.110],
    ["M9", 594.080, 109.110], ["M9", 600.080, 109.110], ["M9", 648.080, 109.110], ["M9", 654.080, 109.110],
    ["M9", 660.080, 109.110], ["M9", 708.080, 109.110], ["M9", 714.080, 109.110], ["M9", 720.080, 109.110],
    ["M9", 768.080, 109.110], ["M9", 774.080, 109.110], ["M9", 780.080, 109.110], ["M9", 828.080, 109.110],
    ["M9", 834.080, 109.110], ["M9", 840.080, 109.110], ["M9", 18.080, 139.110], ["M9", 24.080, 139.110],
    ["M9", 30.080, 139.110], ["M9", 78.080, 139.110], ["M9", 84.080, 139.110], ["M9", 90.080, 139.110],
    ["M9", 138.080, 139.110], ["M9", 144.080, 139.110], ["M9", 150.080, 139.110], ["M9", 198.080, 139.110],
    ["M9", 204.080, 139.110], ["M9", 210.080, 139.110], ["M9", 258.080, 139.110], ["M9", 264.080, 139.110],
    ["M9", 270.080, 139.110], ["M9", 318.080, 139.110], ["M9", 324.080, 139.110], ["M9", 330.080, 139.110],
    ["M9", 378.080, 139.110], ["M9", 384.080, 139.110], ["M9", 390.080, 139.110], ["M9", 438.080, 139.110],
    ["M9", 444.080, 139.110], ["M9", 450.080, 139.110], ["M9", 498.080, 139.110], ["M9", 504.080, 139.110],
    ["M9", 510.080, 139.110], ["M9", 558.080, 139.110], ["M9", 564.080, 139.110], ["M9", 570.080, 139.110],
    ["M9", 618.080, 139.110], ["M9", 624.080, 139.110], ["M9", 630.080, 139.110], ["M9", 678.080, 139.110],
    ["M9", 684.080, 139.110], ["M9", 690.080, 139.110], ["M9", 738.080, 139.110], ["M9", 744.080, 139.110],
    ["M9", 750.080, 139.110], ["M9", 798.080, 139.110], ["M9", 804.080, 139.110], ["M9", 810.080, 139.110],
    ["M9", 858.080, 139.110], ["M9", 864.080, 139.110], ["M9", 870.080, 139.110],
]
sources.VSS = [
    ["M9", 51.080, 19.110], ["M9", 57.080, 19.110], ["M9", 111.080, 19.110], ["M9", 117.080, 19.110],
    ["M9", 171.080, 19.110], ["M9", 177.080, 19.110], ["M9", 231.080, 19.110], ["M9", 237.080, 19.110],
    ["M9", 291.080, 19.110], ["M9", 297.080, 19.110], ["M9", 351.080, 19.110], ["M9", 357.080, 19.110],
    ["M9", 411.080, 19.110], ["M9", 417.080, 19.110], ["M9", 471.080, 19.110], ["M9", 477.080, 19.110],
    ["M9", 531.080, 19.110], ["M9", 537.080, 19.110], ["M9", 591.080, 19.110], ["M9", 597.080, 19.110],
    ["M9", 651.080, 19.110], ["M9", 657.080, 19.110], ["M9", 711.080, 19.110], ["M9", 717.080, 19.110],
    ["M9", 771.080, 19.110], ["M9", 777.080, 19.110], ["M9", 831.080, 19.110], ["M9", 837.080, 19.110],
    ["M9", 21.080, 49.110], ["M9", 27.080, 49.110], ["M9", 81.080, 49.110], ["M9", 87.080, 49.110],
    ["M9", 141.080, 49.110], ["M9", 147.080, 49.110], ["M9", 201.080, 49.110], ["M9", 207.080, 49.110],
    ["M9", 261.080, 49.110], ["M9", 267.080, 49.110], ["M9", 321.080, 49.110], ["M9", 327.080, 49.110],
    ["M9", 381.080, 49.110], ["M9", 387.080, 49.110], ["M9", 441.080, 49.110], ["M9", 447.080, 49.110],
    ["M9", 501.080, 49.110], ["M9", 507.080, 49.110], ["M9", 561.080, 49.110], ["M9", 567.080, 49.110],
    ["M9", 621.080, 49.110], ["M9", 627.080, 49.110], ["M9", 681.080, 49.110], ["M9", 687.080, 49.110],
    ["M9", 741.080, 49.110], ["M9", 747.080, 49.110], ["M9", 801.080, 49.110], ["M9", 807.080, 49.110],
    ["M9", 861.080, 49.110], ["M9", 867.080, 49.110], ["M9", 51.080, 79.110], ["M9", 57.080, 79.110],
    ["M9", 111.080, 79.110], ["M9", 117.080, 79.110], ["M9", 171.080, 79.110], ["M9", 177.080, 79.110],
    ["M9", 231.080, 79.110], ["M9", 237.080, 79.110], ["M9", 291.080, 79.110], ["M9", 297.080, 79.110],
    ["M9", 351.080, 79.110], ["M9", 357.080, 79.110], ["M9", 411.080, 79.110], ["M9", 417.080, 79.110],
    ["M9", 471.080, 79.110], ["M9", 477.080, 79.110], ["M9", 531.080, 79.110], ["M9", 537.080, 79.110],
    ["M9", 591.080, 79.110], ["M9", 597.080, 79.110], ["M9", 651.080, 79.110], ["M9", 657.080, 79.110],
    ["M9", 711.080, 79.110], ["M9", 717.080, 79.110], ["M9", 771.080, 79.110], ["M9", 777.080, 79.110],
    ["M9", 831.080, 79.110], ["M9", 837.080, 79.110], ["M9", 21.080, 109.110], ["M9", 27.080, 109.110],
    ["M9", 81.080, 109.110], ["M9", 87.080, 109.110], ["M9", 141.080, 109.110], ["M9", 147.080, 109.110],
    ["M9", 201.080, 109.110], ["M9", 207.080, 109.110], ["M9", 261.080, 109.110], ["M9", 267.080, 109.110],
    ["M9", 321.080, 109.110], ["M9", 327.080, 109.110], ["M9", 381.080, 109.110], ["M9", 387.080, 109.110],
    ["M9", 441.080, 109.110], ["M9", 447.080, 109.110], ["M9", 501.080, 109.110], ["M9", 507.080, 109.110],
    ["M9", 561.080, 109.110], ["M9", 567.080, 109.110], ["M9", 621.080, 109.110], ["M9", 627.080, 109.110],
    ["M9", 681.080, 109.110], ["M9", 687.080, 109.110], ["M9", 741.080, 109.110], ["M9", 747.080, 109.110],
    ["M9", 801.080, 109.110], ["M9", 807.080, 109.110], ["M9", 861.080, 109.110], ["M9", 867.080, 109.110],
    ["M9", 51.080, 139.110], ["M9", 57.080, 139.110], ["M9", 111.080, 139.110], ["M9", 117.080, 139.110],
    ["M9", 171.080, 139.110], ["M9", 177.080, 139.110], ["M9", 231.080, 139.110], ["M9", 237.080, 139.110],
    ["M9", 291.080, 139.110], ["M9", 297.080, 139.110], ["M9", 351.080, 139.110], ["M9", 357.080, 139.110],
    ["M9", 411.080, 139.110], ["M9", 417.080, 139.110], ["M9", 471.080, 139.110], ["M9", 477.080, 139.110],
    ["M9", 531.080, 139.110], ["M9", 537.080, 139.110], ["M9", 591.080, 139.110], ["M9", 597.080, 139.110],
    ["M9", 651.080, 139.110], ["M9", 657.080, 139.110], ["M9", 711.080, 139.110], ["M9", 717.080, 139.110],
    ["M9", 771.080, 139.110], ["M9", 777.080, 139.110], ["M9", 831.080, 139.110], ["M9", 837.080, 139.110],
]
