# usage (env): FLOW_DATABASE placed database, REPORT_MODE mode, REPORT_FILE output, REPORT_TREE if the clock tree
# is built; run from the project root
set platform /opt/orfs/flow/platforms/asap7
foreach vt {L R SL} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $env(FLOW_DATABASE)
# behind a built tree the clocks are propagated and the port budgets count from the registers' mean arrival
set clocks "ideal clocks"
if {[info exists env(REPORT_TREE)]} {
    set ::clock_tree_built 1
    set clocks "propagated clocks"
}
read_sdc [expr {[info exists env(CONSTRAINTS)] ? $env(CONSTRAINTS) : "constraints"}]/$env(REPORT_MODE).sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set out $env(REPORT_FILE)
set channel [open $out w]
puts $channel "mode $env(REPORT_MODE), slow corner, placement parasitics, $clocks"
puts $channel "case analysis on test_mode: [llength [get_cells -quiet -hierarchical -filter {ref_name =~ *DF*} *test_mode*]] registers"
close $channel
report_wns -digits 1 >> $out
report_tns -digits 1 >> $out
report_worst_slack -min -digits 1 >> $out

# failing endpoints by unit
set counts {}
foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack >= 0} continue
    set name [get_full_name $pin]
    set parts [split [regsub -all {\\} $name {}] {./}]
    set unit [expr {[lindex $parts 0] eq "u_core" ? "u_core.[lindex $parts 1]" : [lindex $parts 0]}]
    dict incr counts $unit
}
set channel [open $out a]
puts $channel "failing setup endpoints by unit:"
dict for {unit count} $counts { puts $channel [format "  %-24s %6d" $unit $count] }
close $channel

report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end >> $out
report_checks -path_delay max -group_path_count 3 -fields {fanout} >> $out
report_checks -path_delay min -group_path_count 5 -format end >> $out
