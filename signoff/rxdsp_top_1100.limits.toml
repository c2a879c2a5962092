# rxdsp_top_1100: the top's limits at the 1.1 GHz speed grade, from the block specification.
kind = "block"
kit = "asap7"

# Planned 16,000 placed cells of the top's own; this is a ceiling of twice that.
cells = 32000

[limits]
# 3% static drop per rail, shared: 0.8% in the tile, 2.2% at the top.
ir_drop_pct = 2.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The divided AXI4-Lite clock names its own entry: the core clock over two, 550 MHz.
[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.818

# The grade's core clock, 1.1 GHz.
[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.909

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.030]

# The delays outside the top's ports do not scale with the core clock.
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["fec_*"]
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["dac_in_*"]
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["dac_out_*"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Decoded symbols per tributary per cycle, from the workload's FIGURE line 'symbols_per_cycle'.
[[goal]]
figure = "bench_symbols_per_cycle"
min = 13.4

# The same outline as the 1.0 GHz top, so that either grade drops into the
# same floorplan; 1 % allowed.
[[goal]]
figure = "die_area_um2"
max = 142000
