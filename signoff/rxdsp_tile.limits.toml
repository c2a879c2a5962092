# rxdsp_tile: the tile's limits from the block specification.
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

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 1.0

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.030]

# Outline at RTL freeze: the finished tile's cells at 58 % of the core, about 2:1,
# with the four-row margin round the core (about 99.9 x 51.0 um); 1 % allowed.
[[goal]]
figure = "die_area_um2"
max = 5150
