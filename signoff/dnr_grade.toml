include = ["signoff/dnr.limits.toml", "flow/power_sources.toml", "signoff/dnr.common.toml"]
name = "dnr-grade"
design = "design_grade.json"
patience = 12

# the product's layout, judged with the speed grade's core clock of 0.893 ns (constraints/grade/period.sdc)
[files]
synth = "build/dnr/synth/dnr.v"
def = "build/dnr/final/dnr.def"
gds = "build/dnr/final/dnr.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/grade/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/grade/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/grade/mbist.sdc"]

# one pixel every 11 cycles at 1.12 GHz
[[goal]]
figure = "bench_mpixels_per_s"
min = 101.0
