# rxdsp_tile_1100: the tile's limits at the 1.1 GHz speed grade, from the block specification.
kind = "block"
kit = "asap7"

# Planned 29,000 placed cells; this is a ceiling of twice that.
cells = 58000

[limits]
# 3% static drop per rail, shared: 0.8% in the tile, 2.2% at the top.
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# The same outline as the 1.0 GHz tile, so that either grade drops into the
# same floorplan; 1 % allowed.
[[goal]]
figure = "die_area_um2"
max = 5150
