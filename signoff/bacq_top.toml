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
