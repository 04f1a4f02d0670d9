include = ["signoff/calendula.limits.toml", "signoff/calendula.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/calendula/synth.v"
def = "build/calendula/final.def"
odb = "build/calendula/final.odb"
gds = "build/calendula/final.gds"

# the 115 MHz part, on the layout built at 130 MHz
[[mode]]
name = "func"
sdc = ["constraints/calendula.sdc"]
vars = { CLK_PERIOD = "8.6956" }

[[mode]]
name = "bist"
sdc = ["constraints/calendula.sdc"]
vars = { CLK_PERIOD = "8.6956" }

[[mode]]
name = "shift"
sdc = ["constraints/calendula.sdc"]
vars = { CLK_PERIOD = "8.6956" }

[[macro]]
name = "tracker_lane"
lef = "build/tracker_lane/views/tracker_lane.lef"
gds = "build/tracker_lane/final.gds"
report = "build/signoff/tracker_lane/report.json"
lib = { slow = "build/tracker_lane/views/tracker_lane_slow.lib", typical = "build/tracker_lane/views/tracker_lane_typ.lib", fast = "build/tracker_lane/views/tracker_lane_fast.lib" }

# REV and IRQ_CFG read by the chip bench, outside its twelve locked runs
[[extra_bench]]
top = "calendula_tb"
files = ["tb/adc_model.sv", "tb/spi_host.sv", "tb/result_receiver.sv", "tb/pad_checker.sv", "tb/calendula_tb.sv"]
timescale = "1ns/1ps"
defines = ["FUNCTIONAL"]
plusargs = ["+test=revision", "+test=irq_config"]

# memory BIST with one read data bit of lane 1's u_cov1 held at 1, then a good run
[[extra_bench]]
top = "bist_fault_tb"
files = ["tb/spi_host.sv", "tests/bist_fault_tb.sv"]
timescale = "1ns/1ps"
defines = ["FUNCTIONAL"]
plusargs = ["+fault=u_lane1.u_cov1 +fault_bit=33 +stuck=1"]

# two lanes at their goal and the top's own share
[[goal]]
figure = "power_mw"
max = 72.5

[[goal]]
figure = "setup_slack_ns"
min = 0.15
