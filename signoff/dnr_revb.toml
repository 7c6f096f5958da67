include = ["signoff/dnr.limits.toml", "flow/power_sources.toml", "signoff/dnr.common.toml"]
design = "$eco/revision_b/design.json"
patience = 12

# the metal ECO's folder, and the release's final database as the ECO starts from it, written as a DEF with the
# ECO's net names
[vars]
eco = "build/dnr/metal_eco"
release = "build/dnr/metal_eco/start.def"

[files]
synth = "$eco/revision_b/synth/dnr.v"
def = "$eco/final/dnr.def"
gds = "$eco/final/dnr.gds"

# the rehearsal changes connections only: cells, fill and taps stay, and so do the supply layers above M7, listed
# under layers
[frozen]
start = "$release"
keep = ["base_layers", "pins", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "revision B is a metal-only change of the release (1.3): the cells' own layers stay, signals are routed again on M1 to M7 and V1 to V6, and the supply layers above M7 stay"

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

# revision B's own crossing, on the spare flops that the edits used
[[crossing]]
scheme = "qualified"
from = ["spare_c014_sdfh_1"]
to = ["spare_c014_sdfh_0"]
reason = "the REHEARSAL bit: the core's snapshot of m_axis_tready (u_core.u_status.stat_out_ready, spare flop c014 sdfh_1) is held with the status counters while the request is high, and taken in hclk behind the synchronized request (u_regs.out_ready_copy, spare flop c014 sdfh_0)"
