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
