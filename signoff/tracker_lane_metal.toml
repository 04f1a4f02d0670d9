include = ["signoff/tracker_lane.limits.toml", "signoff/tracker_lane.common.toml"]
design = "designs/tracker_lane.json"

[files]
synth = "build/tracker_lane/synth.v"
def = "build/tracker_lane_metal/final.def"
gds = "build/tracker_lane_metal/final.gds"

# Dry run of a metal-only change on the released lane: one spare inverter's input joins a
# functional net, and its output stays open.
[frozen]
start = "build/tracker_lane/final.def"
keep = ["base_layers", "ports", "pins", "outline"]
layers = ["TopMetal1", "TopMetal2", "TopVia1", "TopVia2"]
reason = "a metal-only change may rewire Metal1 to Metal5 and their vias, and must leave every cell, port, pin shape, the outline and the supply layers above as they are"
