# vt_recover MARGIN HOLD_MARGIN FROM TO SEQUENTIAL: cells of threshold flavour FROM (SL, L or R, as the kit's cell
# names end) whose paths keep more setup slack than MARGIN (ps) in every scene of the session go to flavour TO,
# which has the same footprint and pins, so that no wire changes. Each pass swaps the cells whose output slack is
# over a threshold, then takes back the swapped cells on every path left under MARGIN in setup or under HOLD_MARGIN
# in hold, and on a path under the worst slack from before the swaps also those that load its nets. Where a path
# stays under that floor, the pass's swaps in the fan-in of its end and on its registers' clock nets go back, or
# failing that the whole pass. Cells taken back are not tried again. The thresholds fall towards MARGIN. Sequential
# cells (unless SEQUENTIAL is 1), the clock network (cells that drive a clock net or pass a clock, whose output
# slack the timer gives too), cells without a finite output slack, dont_touch cells and cells whose new flavour the
# flow's dont_use patterns bar (the weakest sizes) keep their flavour.
proc vt_slack {inst} {
    set worst ""
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction==output"] {
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack]} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# worst setup (max) or hold (min) slack over the session's scenes, in seconds
proc vt_worst {{side max}} {
    set worst 1e30
    foreach scene [sta::scenes] {
        set worst [expr {min($worst, [sta::worst_slack_scene $scene $side])}]
    }
    return $worst
}

proc vt_recover {margin_ps hold_margin_ps from to sequential} {
    # cell properties and path options are in the user's time unit
    set scale [sta::time_sta_ui 1e-12]
    set margin [expr {$margin_ps * $scale}]
    set hold_margin [expr {$hold_margin_ps * $scale}]
    # cells that may change: not dont_touch, and the new flavour not under the flow's dont_use patterns
    set dont_use [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : {}}]
    set candidates {}
    foreach inst [get_cells -quiet *] {
        set master [get_property $inst ref_name]
        if {![regsub "_ASAP7_75t_$from\$" $master "_ASAP7_75t_$to" target]} continue
        # registers, latches and clock gates keep theirs: another flavour moves their setup and hold times, which
        # hold repair can't make up for on an end that is critical for setup too
        if {!$sequential && [regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} continue
        set db_inst [sta::sta_to_db_inst $inst]
        if {[$db_inst isDoNotTouch]} continue
        # the clock network: a cell that drives a clock net, or whose output carries a clock
        set clock 0
        foreach iterm [$db_inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getNet] getSigType] eq "CLOCK"} { set clock 1 }
        }
        foreach pin [get_pins -quiet -of_objects $inst -filter "direction==output"] {
            if {[llength [get_property $pin clocks]]} { set clock 1 }
        }
        if {$clock} continue
        set barred 0
        foreach pattern $dont_use {
            if {[string match $pattern $target]} { set barred 1; break }
        }
        if {$barred} continue
        set cell [get_lib_cells -quiet */$target]
        if {$cell eq ""} continue
        lappend candidates $inst $master $cell
    }
    set swapped [dict create]
    set held [dict create]
    set taken_back 0
    # the floors: the worst slack before any swap, or the margin where that is lower; a path under a floor got
    # there through the swaps
    set setup_floor [expr {min($margin_ps * 1e-12, [vt_worst])}]
    set hold_floor [expr {min($hold_margin_ps * 1e-12, [vt_worst min])}]
    set setup_limit [expr {$setup_floor * 1e12 * $scale - 1e-3}]
    set hold_limit [expr {$hold_floor * 1e12 * $scale - 1e-3}]
    foreach guard {320 160 80 40 20 10} {
        set threshold [expr {($margin_ps + $guard) * $scale}]
        set count 0
        set pass [dict create]
        foreach {inst master cell} $candidates {
            set name [get_full_name $inst]
            if {[dict exists $swapped $name] || [dict exists $held $name]} continue
            set slack [vt_slack $inst]
            if {$slack eq "" || $slack <= $threshold} continue
            replace_cell $inst $cell
            dict set swapped $name $master
            dict set pass $name $inst
            incr count
        }
        # swapped cells on a path under a margin go back; where a path falls under the worst slack from before the
        # swaps, so do the swapped cells that load its nets, whose input capacitance changed with the flavour
        set rounds 0
        while {[incr rounds] <= 50} {
            set back 0
            foreach {side limit loads} [list max $margin 0 min $hold_margin 0 max $setup_limit 1 min $hold_limit 1] {
                foreach path [find_timing_paths -path_delay $side -slack_max $limit -group_path_count 1000 \
                                  -endpoint_path_count 1] {
                    set pins {}
                    foreach point [get_property $path points] {
                        set pin [get_property $point pin]
                        lappend pins $pin
                        if {!$loads} continue
                        set net [get_nets -quiet -of_objects $pin]
                        if {$net ne ""} { lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction==input"] }
                    }
                    foreach pin $pins {
                        if {[get_property $pin is_port]} continue
                        set inst [get_cells -of_objects $pin]
                        set name [get_full_name $inst]
                        if {![dict exists $swapped $name]} continue
                        replace_cell $inst [get_lib_cells */[dict get $swapped $name]]
                        dict unset swapped $name
                        dict set held $name 1
                        incr back
                    }
                }
            }
            incr taken_back $back
            if {$back == 0} break
        }

        # an end can still fall under a floor with no swapped cell on its path or on the path's nets, because the
        # layout tool's timer lets a gate's delay follow the arrival of another input that switches with the
        # path's own. The swaps of this pass in the fan-in of such an end and on its registers' clock nets go
        # back, and where there are none the rest of the pass goes back, until no path is under a floor or no
        # swap of the pass is left.
        while {1} {
            set ends {}
            foreach {side limit} [list max $setup_limit min $hold_limit] {
                foreach path [find_timing_paths -path_delay $side -slack_max $limit -group_path_count 1000 \
                                  -endpoint_path_count 1] {
                    lappend ends [get_property $path endpoint] [get_property $path startpoint]
                }
            }
            if {![llength $ends]} break
            set back 0
            foreach {end start} $ends {
                set cells [get_fanin -to $end -flat -only_cells]
                foreach pin [list $end $start] {
                    if {[get_property $pin is_port]} continue
                    foreach input [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction==input"] {
                        if {![get_property $input is_clock]} continue
                        set net [get_nets -quiet -of_objects $input]
                        if {$net ne ""} { lappend cells {*}[get_cells -quiet -of_objects [get_pins -of_objects $net]] }
                    }
                }
                foreach inst $cells {
                    set name [get_full_name $inst]
                    if {![dict exists $pass $name] || ![dict exists $swapped $name]} continue
                    replace_cell $inst [get_lib_cells */[dict get $swapped $name]]
                    dict unset swapped $name
                    dict set held $name 1
                    incr back
                }
            }
            if {$back == 0} {
                dict for {name inst} $pass {
                    if {![dict exists $swapped $name]} continue
                    replace_cell $inst [get_lib_cells */[dict get $swapped $name]]
                    dict unset swapped $name
                    dict set held $name 1
                    incr back
                }
                if {$back == 0} break
                puts "vt_recover $from to $to over [expr {$margin_ps + $guard}] ps: pass taken back whole"
            }
            incr taken_back $back
        }
        puts "vt_recover $from to $to over [expr {$margin_ps + $guard}] ps: $count swapped, $taken_back taken back\
 so far, worst setup [format %.1f [expr {[vt_worst] * 1e12}]] ps, hold [format %.1f [expr {[vt_worst min] * 1e12}]] ps"
    }
    puts "vt_recover $from to $to: [dict size $swapped] cells"
    return [dict size $swapped]
}
