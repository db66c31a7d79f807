# Top bacq_top: implementation settings
include = "signoff/bacq_top.limits.toml"
design = "designs/bacq_top.json"
patience = 3

[files]
synth = "build/synth/bacq_top/synth.v"
def = "build/bacq_top/final.def"
gds = "build/bacq_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bacq_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bacq_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# Lane partition, hardened once and placed four times
[[macro]]
name = "bacq_lane"
lef = "build/bacq_lane/views/bacq_lane.lef"
gds = "build/bacq_lane/final.gds"
lib = { slow = "build/bacq_lane/views/bacq_lane_ss.lib", typical = "build/bacq_lane/views/bacq_lane_tt.lib", fast = "build/bacq_lane/views/bacq_lane_ff.lib" }

# Scan inputs reach the chain heads in functional mode too
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.355]
