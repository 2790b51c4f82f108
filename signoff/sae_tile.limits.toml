# Urtite-SAE tile: limits from the specification
kind = "block"
kit = "asap7"
cells = 52000                  # twice the tile's estimate of 26,000 cells

[limits]
ir_drop_pct = 1.0              # the tile's share of the 3% per rail

[routing]
top_layer = "M5"

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

[[goal]]
figure = "die_area_um2"
max = 18420              # outline at 58% starting utilization, 109.3 x 168.5 um
