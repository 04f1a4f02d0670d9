include = ["signoff/tracker_lane_130.limits.toml", "signoff/tracker_lane.common.toml"]
design = "designs/tracker_lane_130.json"

[files]
synth = "build/tracker_lane/synth.v"
def = "build/tracker_lane/final.def"
gds = "build/tracker_lane/final.gds"

# the 130 MHz part
[[mode]]
name = "func"
sdc = ["constraints/tracker_lane.sdc"]
vars = { CLK_PERIOD = "7.6923" }

[[mode]]
name = "bist"
sdc = ["constraints/tracker_lane.sdc"]
vars = { CLK_PERIOD = "7.6923" }

[[mode]]
name = "shift"
sdc = ["constraints/tracker_lane.sdc"]
vars = { CLK_PERIOD = "7.6923" }

# lane port budgets, derived in the specification (section Lane port budgets): inputs arrive at 40% of
# the period and outputs are due at 40%, counted from the mean clock arrival at the lane's registers
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.1, 3.0769]
output_ns = [0.0, 4.6153]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "power_mw"
max = 26.0

[[goal]]
figure = "setup_slack_ns"
min = 0.15
