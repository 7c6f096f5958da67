# drivers in the clock network whose loads see more slew than the aim take the next size up, a round at a time.
# The network is found by name and cell as well, since below a clock gate the timer may not mark pins as clock pins.
proc clock_slew_upsize {aim refresh} {
    set ladders {
        {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
        {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
    }
    set total 0
    for {set round 0} {$round < 8} {incr round} {
        set upsized {}
        foreach inst [get_cells *] {
            set master [get_property $inst ref_name]
            if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_\w+)$} $master -> size kind]} continue
            set name [get_full_name $inst]
            if {![string match ICG* $size] && ![string match BUF* $size]} continue
            set output [get_pins -of_objects $inst -filter "direction == output"]
            if {![string match ICG* $size] && ![string match clkbuf* $name] && ![string match *clock_buffer* $name]
                && ![get_property $output is_clock]} continue
            if {[[sta::sta_to_db_inst $inst] isDoNotTouch]} continue
            set next ""
            foreach ladder $ladders {
                set at [lsearch -exact $ladder $size]
                if {$at >= 0 && $at < [llength $ladder] - 1} { set next [lindex $ladder $at+1]_$kind }
            }
            if {$next eq ""} continue
            set worst [get_property $output slew_max]
            foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
                set worst [expr {max($worst, [get_property $load slew_max])}]
            }
            if {$worst > $aim} { dict set upsized $name $next }
        }
        if {![dict size $upsized]} break
        dict for {name master} $upsized {
            replace_cell [get_cells $name] $master
        }
        incr total [dict size $upsized]
        {*}$refresh
    }
    puts "clock_slew: $total clock drivers upsized for an aim of $aim ps"
}
