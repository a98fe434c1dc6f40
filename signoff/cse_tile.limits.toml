# Charge-spreading tile: limits from the specification
kind = "block"
kit = "asap7"

# twice the tile's estimate of 38,000 cells
cells = 76000

[limits]
# 3% per rail in all, 1% of it in the tile
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.680
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# outline at 68% of the first synthesis's cell area, set at RTL freeze (137.052 x 60.480 um)
[[goal]]
figure = "die_area_um2"
max = 8300
