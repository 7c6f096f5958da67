# Probe of the worst paths of a final layout: the three worst func setup paths at SS, or the worst hold path of a
# mode at FF, in full with clock latencies. Run by the layout tool from the project root, one thread, with the
# settings of runs/probe_session.tcl, PROBE_CHECK (setup or hold) and PROBE_MODE; it writes nothing.
# runs/layout_1_2.rst quotes its output.
source runs/probe_session.tcl
if {$env(PROBE_CHECK) eq "setup"} {
    probe_session SS $env(PROBE_MODE)
    set_propagated_clock [all_clocks]
    report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded -digits 1
} else {
    probe_session FF $env(PROBE_MODE)
    set_propagated_clock [all_clocks]
    report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1
}
