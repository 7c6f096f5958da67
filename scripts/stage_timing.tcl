# usage (env): STAGE_DATABASE clock tree or later database, STAGE_MODE mode, STAGE_CORNER slow or fast,
# STAGE_PARASITICS placement, global_routing or extraction; run from the project root
set platform /opt/orfs/flow/platforms/asap7
set mode $env(STAGE_MODE)
set corner $env(STAGE_CORNER)
set parasitics $env(STAGE_PARASITICS)

# one corner a session, as sign-off times it
set corner_name [dict get {slow SS fast FF} $corner]
foreach vt {L R SL} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner_name}_nldm_*.lib*]] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $env(STAGE_DATABASE)

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
switch $parasitics {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extraction { extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing }
    default { error "stage_timing: no parasitics named $parasitics" }
}

puts "stage_timing $mode $corner $parasitics"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 2 -fields {fanout}
report_checks -path_delay min -group_path_count 2
