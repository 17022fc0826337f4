# Rotation tile (hardened partition): limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                  # twice the planned 16,000

[limits]
ir_drop_pct = 1.5              # the tile's share of 3% per rail

[routing]
top_layer = "Metal4"
top_supply_layer = "Metal4"

# compute clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.5
uncertainty_ns = [0.05, 0.25]

# scan shift clock
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# outline at RTL freeze: 790.08 x 884.52 um, at 58%
[[goal]]
figure = "die_area_um2"
min = 692000
max = 699000
