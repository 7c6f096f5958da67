source flow/macro_clocks.tcl
source flow/restitch.tcl

# port budgets count from the mean arrival of the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
set_wire_rc -clock -layer M5
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
source flow/balance_clocks.tcl
source flow/reset_delay.tcl

# the tree's drivers are sized for the clock-path slew limit with a margin for routing
source flow/clock_slew.tcl
clock_slew_upsize $::env(CLOCK_SLEW_AIM_PLACED) {estimate_parasitics -placement}

repair_timing_helper -setup
# hold delay cells at the slowest threshold: a cell of them gives two to three times the delay of a buffer for its area
unset_dont_use $::env(HOLD_CELLS)
repair_timing_helper -hold
source flow/scan_hold_split.tcl
detailed_placement
