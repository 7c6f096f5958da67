# usage (env): VIEW_DATABASE final database, VIEW_OUT folder, VIEW_MODE and VIEW_CORNER for a timing view, or
# VIEW_STEP physical for the abstract, parasitics and constraints; run from the project root
set platform /opt/orfs/flow/platforms/asap7
set out $env(VIEW_OUT)
set step [expr {[info exists env(VIEW_STEP)] ? $env(VIEW_STEP) : "timing"}]

proc read_corner {corner} {
    global platform
    set corner_name [dict get {slow SS fast FF} $corner]
    foreach vt {L R SL} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner_name}_nldm_*.lib*]] 0]
        }
    }
    read_liberty $platform/lib/NLDM/fakeram_256x128.lib
}

# abstract, parasitics and the constraints of each mode as the built tree resolves them
if {$step eq "physical"} {
    read_corner slow
    read_db $env(VIEW_DATABASE)
    write_abstract_lef -bloat_occupied_layers $out/dnr.lef
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/dnr.spef
    set ::clock_tree_built 1
    foreach mode {func mbist shift capture} {
        read_sdc constraints/$mode.sdc
        write_sdc $out/dnr_$mode.sdc
    }
    exit
}

# one corner a session, since a view written with several loaded takes the slow clock to output at every corner
set mode $env(VIEW_MODE)
set corner $env(VIEW_CORNER)
read_corner $corner
read_db $env(VIEW_DATABASE)
read_spef $out/dnr.spef

# the driving cell of the ports would be counted into every arc of the view
set ::sdc_timing_view 1
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name dnr_${mode}_$corner -cell_name dnr $out/dnr_${mode}_$corner.lib
