# Lane partition bacq_lane: implementation settings
include = "signoff/bacq_lane.limits.toml"
design = "designs/bacq_lane.json"
patience = 3

[files]
synth = "build/synth/bacq_lane/synth.v"
def = "build/bacq_lane/final.def"
gds = "build/bacq_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bacq_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bacq_lane_shift.sdc"]
