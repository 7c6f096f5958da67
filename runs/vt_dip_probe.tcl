# Probe of the hold dip during threshold recovery: the ECO's first round (flow/eco.tcl) up to the recovery, then
# flow/vt_recover.tcl with a look at the worst hold end after each of its passes. Run by the layout tool from the
# project root through the stock flow's run target with the ECO's settings (PROBE_* in runs/eco_rework.rst).
# PROBE_SKIP_GRT=1 leaves out the incremental global route (about 5 GB in the ECO's log), so the repairs estimate
# the wires of the nets that they change. PROBE_RECOVER names the recovery script to time.
# It writes only into PROBE_OUT.
set out $env(PROBE_OUT)
file mkdir $out

set file [open flow/eco.tcl]
set script [read $file]
close $file
set cut [string first {if {$env(ECO_ROUND) in $env(ECO_RECOVER_ROUNDS)}} $script]
if {$cut < 0} { error "flow/eco.tcl has no recovery step" }
set script [string range $script 0 [expr {$cut - 1}]]

# the SPEF of the routed database is written once and read again by later probes
set script [string map [list "remove_fillers\nextract \$spef" \
    "remove_fillers\nif {!\[file exists \$spef\]} { extract \$spef }"] $script]
if {[info exists env(PROBE_SKIP_GRT)] && $env(PROBE_SKIP_GRT)} {
    set script [string map [list "global_route -start_incremental" ""] $script]
}
eval $script

source [expr {[info exists env(PROBE_RECOVER)] ? $env(PROBE_RECOVER) : "flow/vt_recover.tcl"}]

# masters ahead of the recovery
set original [dict create]
foreach inst [$block getInsts] {
    dict set original [$inst getName] [[$inst getMaster] getName]
}
set hold_floor [expr {min($env(ECO_HOLD_MARGIN), [vt_worst min] * 1e12)}]
puts "probe hold floor [format %.3f $hold_floor] ps"
foreach scene [sta::scenes] {
    puts "probe before [$scene name] setup [ps [sta::worst_slack_scene $scene max]] hold [format %.3f\
 [expr {[sta::worst_slack_scene $scene min] * 1e12}]]"
}

proc lib_cell {master} {
    if {![info exists ::lib_cells($master)]} { set ::lib_cells($master) [get_lib_cells */$master] }
    return $::lib_cells($master)
}

proc db_name {inst} {
    return [[sta::sta_to_db_inst $inst] getName]
}

# instances whose master differs from the one they had ahead of the recovery, by name: instance, master now
proc swapped_now {} {
    set changed [dict create]
    foreach inst [get_cells *] {
        set name [db_name $inst]
        set master [get_property $inst ref_name]
        if {[dict exists $::original $name] && [dict get $::original $name] ne $master} {
            dict set changed $name [list $inst $master]
        }
    }
    return $changed
}

proc set_masters {names which} {
    foreach name $names {
        lassign [dict get $::changed $name] inst master
        if {$which eq "original"} { set master [dict get $::original $name] }
        replace_cell $inst [lib_cell $master]
    }
}

proc end_slack {scene pin} {
    set path [lindex [find_timing_paths -path_delay min -scenes $scene -to $pin -group_path_count 1] 0]
    return [get_property $path slack]
}

# pins of a full_clock_expanded report by part: launch clock, data, capture clock
proc report_pins {report data_pins} {
    set parts {launch {} data {} capture {}}
    set part launch
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[string match "*data arrival time*" $line]} { set part capture; continue }
        if {![regexp {\s([^\s()]+/[^\s/()]+) \(([^)]+)\)\s*$} $line -> pin cell]} continue
        set this $part
        if {$part eq "launch" && $pin in $data_pins} { set this data }
        if {$part eq "launch" && [dict get $parts data] ne ""} { set this data }
        dict lappend parts $this $pin
    }
    close $file
    return $parts
}

set dips 0
proc dip_check {label} {
    set worst [expr {[vt_worst min] * 1e12}]
    puts "probe pass $label worst hold [format %.3f $worst] ps"
    if {$worst >= $::hold_floor - 0.01} return
    incr ::dips
    if {$::dips > 3} return
    set worst_scene ""
    foreach scene [sta::scenes] {
        set slack [sta::worst_slack_scene $scene min]
        if {$worst_scene eq "" || $slack < $least} { set worst_scene [$scene name]; set least $slack }
    }
    set path [lindex [find_timing_paths -path_delay min -scenes $worst_scene -group_path_count 1 -sort_by_slack] 0]
    set end [get_property $path endpoint]
    set end_name [get_full_name $end]
    set data_pins [lmap point [get_property $path points] { get_full_name [get_property $point pin] }]
    puts "probe dip $::dips after $label: $worst_scene [format %.3f [get_property $path slack]] ps at $end_name\
 from [get_full_name [get_property $path startpoint]]"

    # the recovery's own search for paths under its hold limit
    set limit [expr {$::hold_floor - 1e-3}]
    set found 0
    set count 0
    foreach found_path [find_timing_paths -path_delay min -slack_max $limit -group_path_count 1000 -endpoint_path_count 1] {
        incr count
        if {[get_full_name [get_property $found_path endpoint]] eq $end_name} { set found 1 }
    }
    puts "probe dip $::dips: the recovery's search finds $count paths under [format %.3f $limit] ps, this end [expr {$found ? "among them" : "not among them"}]"

    set report_after [file join $::out dip$::dips.after.rpt]
    report_checks -path_delay min -scenes $worst_scene -to $end -format full_clock_expanded \
        -fields {slew capacitance input_pin net} -digits 3 > $report_after

    # swapped cells on the path and on the nets of its pins, by part
    set ::changed [swapped_now]
    set parts [report_pins $report_after $data_pins]
    set groups [dict create]
    dict for {part pins} $parts {
        foreach pin_name $pins {
            set pin [get_pins -quiet $pin_name]
            if {$pin eq ""} continue
            set inst [db_name [get_cells -of_objects $pin]]
            if {[dict exists $::changed $inst]} { dict set groups $part.on $inst 1 }
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            foreach load [get_pins -quiet -of_objects $net] {
                set load_inst [db_name [get_cells -of_objects $load]]
                if {[dict exists $::changed $load_inst] && ![dict exists $groups $part.on $load_inst]} {
                    dict set groups $part.side $load_inst [get_full_name $load]
                }
            }
        }
    }
    # swapped drivers of the other inputs of the cells on the path, and swapped cells in the cones of those inputs
    set cones [dict create]
    dict for {part pins} $parts {
        foreach pin_name $pins {
            set pin [get_pins -quiet $pin_name]
            if {$pin eq "" || [get_property $pin direction] ne "output"} continue
            foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==input"] {
                if {[get_full_name $input] in $pins} continue
                foreach cell [get_fanin -to $input -flat -only_cells] {
                    if {[get_full_name $cell] eq ""} continue
                    set name [db_name $cell]
                    if {![dict exists $::changed $name] || [dict exists $groups $part.on $name]} continue
                    set net [get_nets -quiet -of_objects $input]
                    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
                    set group [expr {$driver ne "" && [db_name [get_cells -of_objects $driver]] eq $name ? "inputs" : "cones"}]
                    dict set groups $part.$group $name [get_full_name $input]
                    dict set cones [get_full_name $input] $name 1
                }
            }
        }
    }

    # arcs of the data path as the delay calculator sees them
    set previous ""
    foreach pin_name $data_pins {
        if {$previous ne "" && [get_cells -of_objects [get_pins $previous]] eq [get_cells -of_objects [get_pins $pin_name]]} {
            puts "probe dcalc after $previous to $pin_name"
            report_dcalc -from [get_pins $previous] -to [get_pins $pin_name] -scene $worst_scene -min -digits 3
        }
        set previous $pin_name
    }

    # the incremental update against a full one
    set slack [end_slack $worst_scene $end]
    sta::delays_invalid
    puts "probe dip $::dips: slack [format %.3f $slack] ps, after a full update [format %.3f [end_slack $worst_scene $end]] ps"
    foreach group {launch.on launch.side launch.inputs launch.cones data.on data.side data.inputs data.cones \
                   capture.on capture.side capture.inputs capture.cones} {
        if {![dict exists $groups $group]} {
            puts "probe dip $::dips $group: no swapped cell"
            continue
        }
        set names [dict keys [dict get $groups $group]]
        set_masters $names original
        set reverted [end_slack $worst_scene $end]
        set_masters $names changed
        puts "probe dip $::dips $group: [llength $names] swapped, slack [format %.3f $slack] ps, with these taken back\
 [format %.3f $reverted] ps"
        foreach name [lrange $names 0 9] {
            set pin [expr {[string match *.side $group] ? [dict get $groups $group $name] : ""}]
            puts "probe dip $::dips $group   $name [dict get $::original $name] to [lindex [dict get $::changed $name] 1] $pin"
        }
    }

    # the cone of each other input on its own
    dict for {input names} $cones {
        set names [dict keys $names]
        set_masters $names original
        set reverted [end_slack $worst_scene $end]
        set_masters $names changed
        puts "probe dip $::dips cone of $input: [llength $names] swapped, with these taken back [format %.3f $reverted] ps"
        if {abs($reverted - $slack) < 0.05 || [llength $names] > 40} continue
        foreach name $names {
            set_masters [list $name] original
            set reverted [end_slack $worst_scene $end]
            set_masters [list $name] changed
            puts "probe dip $::dips cone of $input:   $name [dict get $::original $name] to\
 [lindex [dict get $::changed $name] 1], taken back alone [format %.3f $reverted] ps"
        }
    }

    # the same end with every swap so far taken back
    set names [dict keys $::changed]
    set_masters $names original
    report_checks -path_delay min -scenes $worst_scene -to $end -format full_clock_expanded \
        -fields {slew capacitance input_pin net} -digits 3 > [file join $::out dip$::dips.before.rpt]
    set before [end_slack $worst_scene $end]
    set previous ""
    foreach pin_name $data_pins {
        if {$previous ne "" && [get_cells -of_objects [get_pins $previous]] eq [get_cells -of_objects [get_pins $pin_name]]} {
            puts "probe dcalc before $previous to $pin_name"
            report_dcalc -from [get_pins $previous] -to [get_pins $pin_name] -scene $worst_scene -min -digits 3
        }
        set previous $pin_name
    }
    set_masters $names changed
    puts "probe dip $::dips: [llength $names] swaps so far, slack [format %.3f $before] ps without them,\
 [format %.3f [end_slack $worst_scene $end]] ps with them"
}

# a look after each pass, on the recovery's own progress line
rename puts probe_puts
proc puts {args} {
    probe_puts {*}$args
    set text [lindex $args end]
    if {[llength $args] == 1 && [regexp {^vt_recover (\S+ to \S+ over \S+ ps):} $text -> label]} {
        dip_check $label
    }
}

foreach {from to} {SL L L R} {
    vt_recover $env(ECO_RECOVER_MARGIN) $env(ECO_HOLD_MARGIN) $from $to $env(ECO_RECOVER_SEQUENTIAL)
}
report_modes recovered
puts "probe swaps [dict size [swapped_now]] dips $dips"
foreach scene [sta::scenes] {
    puts "probe after [$scene name] setup [ps [sta::worst_slack_scene $scene max]] hold [format %.3f\
 [expr {[sta::worst_slack_scene $scene min] * 1e12}]]"
}
