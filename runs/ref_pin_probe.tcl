# Probe of the output port budgets: the clock arrivals that the port-budget helper ranks, and the func setup path of
# s_axis_tready, in a session like the views' constraints session for func at SS (flow/views.tcl). Run by the
# layout tool from the project root, one thread, with the settings of runs/probe_session.tcl.
# It writes nothing; runs/eco_rework.rst (Reference pin of the output budgets) quotes its output.
source runs/probe_session.tcl
probe_session SS func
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
