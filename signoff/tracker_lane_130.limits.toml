kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 7.6923
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"

[[goal]]
figure = "die_area_um2"
max = 1773525
