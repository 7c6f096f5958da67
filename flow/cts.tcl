source flow/macro_clocks.tcl

# port budgets count from the mean arrival of the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_timing_helper
detailed_placement
