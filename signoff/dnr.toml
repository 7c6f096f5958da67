include = ["signoff/dnr.limits.toml", "flow/power_sources.toml", "signoff/dnr.common.toml"]
design = "design.json"
patience = 12

[files]
synth = "build/dnr/synth/dnr.v"
def = "build/dnr/final/dnr.def"
gds = "build/dnr/final/dnr.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]
