# clock wires of the tree are estimated on M5, where they will be routed
set_wire_rc -clock -layer M5

# the macros join the register tree after it is built, so the tree builder gives them no early branch of their own
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend ::macro_clock_pins [list $inst [$pin getNet]]
    $pin disconnect
}
puts "pre_cts: [llength $::macro_clock_pins] macro clock pins taken off the tree"

# a gate drives its whole subtree's root, often tens of microns away, so the gates are sized up before the tree is
# built and balanced
set gates 0
foreach inst [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"] {
    replace_cell $inst $::env(CLOCK_GATE_CELL)
    incr gates
}
puts "pre_cts: $gates clock gates sized to $::env(CLOCK_GATE_CELL)"
