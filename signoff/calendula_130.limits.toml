kind = "block"
kit = "ihp-sg13g2"
cells = 12000

[timing]
max_delay_ns = 7.6923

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

[[timing.clock]]
name = "adc_sclk"
modes = ["func", "bist"]
period_ns = 61.5384
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "adc_sclk"
modes = ["shift"]
period_ns = 320.0
uncertainty_ns = [0.05, 0.3]
optional = true

[[timing.clock]]
name = "res_clk"
modes = ["func", "bist"]
period_ns = 15.3846
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "res_clk"
modes = ["shift"]
period_ns = 80.0
uncertainty_ns = [0.05, 0.3]
optional = true

[[timing.port]]
name = "adc_data*"
modes = ["func", "bist"]
input_ns = [4.0, 14.0]
against = "pin"

[[timing.port]]
name = ["res_data*", "res_valid", "res_sof"]
modes = ["func", "bist"]
output_ns = [1.5, -1.5]
against = "pin"
load_ff = 10000

[[timing.port]]
name = "res_clk"
modes = ["func", "bist"]
load_ff = 10000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"

[decks]
density = true

[[goal]]
figure = "bench_mbins_per_s"
min = 26.2

[[goal]]
figure = "bench_latency_cycles"
max = 400

[[goal]]
figure = "bench_bist_cycles"
max = 6000

[[goal]]
figure = "die_area_um2"
max = 9424900
