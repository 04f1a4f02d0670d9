include = ["signoff/tracker_lane.limits.toml", "signoff/tracker_lane.common.toml"]
design = "designs/tracker_lane.json"

[files]
synth = "build/tracker_lane/synth.v"
def = "build/tracker_lane/final.def"
gds = "build/tracker_lane/final.gds"
