include = ["signoff/calendula.limits.toml", "signoff/calendula.common.toml"]
design = "build/calendula_metal/design.json"
patience = 3

[files]
synth = "build/calendula_metal/resynth/synth.v"
def = "build/calendula_metal/final.def"
odb = "build/calendula_metal/final.odb"
gds = "build/calendula_metal/final.gds"

# Dry run of a metal-only spin on the released top: bit 0 of the metal revision moves from its
# tielo to the tiehi beside it, so REV reads 0x1301.
[frozen]
start = "build/calendula/final.odb"
keep = ["base_layers", "ports", "pins", "outline"]
layers = ["TopMetal1", "TopMetal2", "TopVia1", "TopVia2"]
reason = "a metal-only spin may rewire Metal1 to Metal5 and their vias, and must leave every cell, port, pin shape, the outline and the supply layers above as they are"

# REV read by the chip bench, outside its twelve locked runs
[[extra_bench]]
top = "calendula_tb"
files = ["build/calendula_metal/src/tb/adc_model.sv", "build/calendula_metal/src/tb/spi_host.sv", "build/calendula_metal/src/tb/result_receiver.sv", "build/calendula_metal/src/tb/pad_checker.sv", "build/calendula_metal/src/tb/calendula_tb.sv"]
timescale = "1ns/1ps"
defines = ["FUNCTIONAL"]
plusargs = ["+test=revision +cases=build/calendula_metal/src/tests/cases/"]
