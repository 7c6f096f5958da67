include = "signoff/dnr.limits.toml"
design = "design.json"
patience = 4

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[power]
mode = "func"
workload = "test=workload"
