include = ["signoff/calendula.limits.toml", "signoff/calendula.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/calendula/synth.v"
def = "build/calendula/final.def"
odb = "build/calendula/final.odb"
gds = "build/calendula/final.gds"

# REV read by the chip bench, outside its twelve locked runs
[[extra_bench]]
top = "calendula_tb"
files = ["tb/adc_model.sv", "tb/spi_host.sv", "tb/result_receiver.sv", "tb/pad_checker.sv", "tb/calendula_tb.sv"]
timescale = "1ns/1ps"
defines = ["FUNCTIONAL"]
plusargs = ["+test=revision"]
