export DESIGN_NAME = dnr
export PLATFORM = asap7
export FLOW_VARIANT ?= base

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(WORK_HOME)/synth/dnr.v
export SDC_FILE = constraints/flow.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# slow corner for setup, fast corner for hold
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export DIE_AREA = 0 0 307.152 192.780
export CORE_AREA = 1.080 1.080 306.072 191.700
export FLOORPLAN_UTILIZATION = 0.54
export PRE_FLOORPLAN_TCL = flow/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/post_floorplan.tcl
export KEEPOUT_SIZE = 30
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export MACRO_CHANNEL = 11.5
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PRE_IO_PLACEMENT_TCL = flow/pins.tcl
# placement bounds of the units: each holds its unit at this fill, and the control bound is this share of the band tall
export REGION_TYPE = INCLUSIVE
export REGION_FILL = 0.6
export REGION_CONTROL_SHARE = 0.08
export PDN_TCL = flow/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.62
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.7
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/stitch.tcl
export POST_RESIZE_TCL = flow/place_repair.tcl
# spare clusters, placed ahead of legalization: grid rows over the band, cluster pitch in a row and band top (um)
export SPARE_GRID_ROWS = 8
export SPARE_GRID_PITCH = 33
export SPARE_BAND_TOP = 105.6

# clock tree
export CTS_ARGS = -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
	-root_buf BUFx12f_ASAP7_75t_L -apply_ndr half $(CTS_TOOL_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
# drivers of the tree are sized to keep the clock-path slew limit of 60 ps with room for routing, and checked again on
# extracted wires after routing
export CLOCK_SLEW_AIM_PLACED = 56
export CLOCK_GATE_CELL = ICGx3_ASAP7_75t_R
export CLOCK_SLEW_AIM_ROUTED = 59
export FLOW_SDC = constraints/flow.sdc
export PRE_CTS_TCL = flow/pre_cts.tcl
export POST_CTS_TCL = flow/cts.tcl
# registers clocked one tree level earlier (flow/clock_advance.tcl)
export CLOCK_EARLY_REGISTERS = u_core.u_pool.u_shrink.multiplier*coefficient*
# levels of the tree by which the clock gates of those registers are raised: two take their launch to about the
# clock arrival of the stage 3 registers that they feed
export CLOCK_EARLY_GATE_LEVELS = 2
export HOLD_SLACK_MARGIN = 15
export HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# repairs at placement and behind the tree aim at the setup margin, and hold repair keeps it on the paths it touches.
# The flow times the speed grade, whose period is 50 ps shorter than the product's, so the product's aim of 50 ps
# is a margin of 0 here.
export SETUP_SLACK_MARGIN = 0

# global route
export PRE_GLOBAL_ROUTE_TCL = flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/global_route_segments.tcl

# final report
# its drop analysis feeds the grid from every top strap at a default activity, 29% at 689 mW on this block, which
# contradicts the drop that sign-off reads from the bumps and the workload; drop is judged there and by make ir-loads
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export PRE_FINAL_REPORT_TCL = flow/final_rc.tcl

# post-route ECO: it times every mode at the speed grade, as the stages before it do
export ECO_CONSTRAINTS = constraints/grade
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN = 15
# the rounds in which setup slack over ECO_RECOVER_MARGIN in every mode goes to power (higher thresholds,
# flow/vt_recover.tcl); empty keeps it
export ECO_RECOVER_ROUNDS = 1
export ECO_RECOVER_MARGIN = 10
# 1: registers may change threshold too (latches and clock gates stay, their other flavours under dont_use)
export ECO_RECOVER_SEQUENTIAL = 1
# hold repair may spend setup slack down to the release's aim and a little over it, not to the setup repair's margin
export ECO_HOLD_SETUP_MARGIN = 2
export ECO_SLEW_MARGIN = 5
export ECO_CAP_MARGIN = 5
