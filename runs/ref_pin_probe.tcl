# Probe of the output port budgets: the clock arrivals that the port-budget helper ranks, and the func setup path of
# s_axis_tready, in a session like the views' constraints session for func at SS (flow/views.tcl). Run by the
# layout tool from the project root, one thread, with the settings of make views:
#   VIEW_DATABASE=<final database> VIEW_OUT=<views folder holding dnr.spef> VIEW_LIBERTY=<ECO's sequential libraries>
# It writes nothing; runs/eco_rework.rst (Reference pin of the output budgets) quotes its output.
set platform /opt/orfs/flow/platforms/asap7
foreach vt {L R SL} {
    read_liberty [file join $env(VIEW_LIBERTY) asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib]
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $env(VIEW_DATABASE)
read_spef $env(VIEW_OUT)/dnr.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
dict for {corner pins} [::clock_arrival::sinks clk] {
    puts "sinks of clk: [dict size $pins], mean arrival [::clock_arrival::mean $pins] ps"
}
# the register that the flow's session chose and the one that sign-off's chose
foreach name {u_core.u_pool.stage[2].entry[20].value[9]$_DFF_P_/CLK u_core.u_pool.window[46].value[9]$_DFF_P_/CLK} {
    puts "arrival at $name (early:late)"
    report_arrival -digits 4 [get_pins $name]
}
set_propagated_clock [all_clocks]
report_checks -to [get_ports s_axis_tready] -path_delay max -format full_clock_expanded -digits 4
