# Probe of the worst func setup paths at SS on a routed database: for the 300 worst ends of each path group, by
# slack, the launch register's output arrival, the capture register's clock arrival and both names. Run by the
# layout tool from the project root with the settings of runs/probe_session.tcl and PROBE_OUT; it writes nothing
# else. runs/layout_1_2.rst quotes its output.
source runs/probe_session.tcl
probe_session SS func
set_propagated_clock [all_clocks]
set out [open $::env(PROBE_OUT) w]
foreach path [find_timing_paths -path_delay max -group_path_count 300 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set capture "-"
    if {[llength [get_pins -quiet $end]]} {
        set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects [get_pins $end]]]/CLK]
        if {[llength $clock_pin]} { set capture [format %.1f [get_property $clock_pin arrival_max_rise]] }
    }
    set launch "-"
    if {[llength [get_pins -quiet $start]]} { set launch [format %.1f [get_property [get_pins $start] arrival_max_rise]] }
    puts $out [format "%.1f %s %s %s %s" [get_property $path slack] $launch $capture $start $end]
}
close $out
