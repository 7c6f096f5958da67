# The session that the probes in runs/ share: the final database, its SPEF and one mode's constraints at one
# corner, read as the views' sessions read them (flow/views.tcl). Settings as for make views:
#   VIEW_DATABASE=<final database> VIEW_OUT=<views folder holding dnr.spef> VIEW_LIBERTY=<ECO's sequential libraries>
proc probe_session {corner_name mode} {
    set platform /opt/orfs/flow/platforms/asap7
    foreach vt {L R SL} {
        read_liberty [file join $::env(VIEW_LIBERTY) asap7sc7p5t_SEQ_${vt}VT_${corner_name}_nldm_220123.lib]
        foreach group {INVBUF SIMPLE AO OA} {
            read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner_name}_nldm_*.lib*]] 0]
        }
    }
    read_liberty $platform/lib/NLDM/fakeram_256x128.lib
    read_db $::env(VIEW_DATABASE)
    read_spef $::env(VIEW_OUT)/dnr.spef
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
}
