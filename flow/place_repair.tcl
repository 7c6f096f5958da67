# setup repair at placement, ahead of legalization, so that placed timing reads close to the tree's
estimate_parasitics -placement
repair_timing_helper -setup
source flow/revision_cells.tcl

# spares after the timing-driven placement, so that it sees no obstacle; legalization then clears their sites
source flow/spares.tcl
