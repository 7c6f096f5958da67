# Probe of dont_touch in the ECO's steps: threshold recovery (flow/vt_recover.tcl) and the repairs of flow/eco.tcl on
# a routed database in the ECO's session, with some instances and nets marked. Run by the layout tool from the
# project root through the stock flow's run target with the ECO's settings, as runs/vt_dip_probe.tcl.
# It writes nothing.
set file [open flow/eco.tcl]
set script [read $file]
close $file
set cut [string first "# cells and connections ahead of the repair" $script]
if {$cut < 0} { error "flow/eco.tcl has no repair step" }
set script [string range $script 0 [expr {$cut - 1}]]
set script [string map [list "remove_fillers\nextract \$spef" \
    "remove_fillers\nif {!\[file exists \$spef\]} { extract \$spef }"] $script]
eval $script
source flow/vt_recover.tcl

proc db_inst {inst} { sta::sta_to_db_inst $inst }

proc pin_nets {inst} {
    lmap pin [get_pins -of_objects $inst] { list [get_full_name $pin] [get_full_name [get_nets -quiet -of_objects $pin]] }
}

proc report_marked {label cells} {
    set kept 0
    foreach {inst master nets} $cells {
        set now [get_property $inst ref_name]
        set same [expr {$now eq $master && [pin_nets $inst] eq $nets}]
        incr kept $same
        puts "dont_touch $label [get_full_name $inst] $master now $now, connections [expr {$same ? "kept" : "changed"}],\
 flag [[db_inst $inst] isDoNotTouch]"
    }
    puts "dont_touch $label: [expr {[llength $cells] / 3}] cells, $kept as they were"
}

# threshold recovery: ten SLVT cells that its first pass takes, half of them marked
set marked {}
set free {}
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {![string match *_ASAP7_75t_SL $master] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} continue
    set slack [vt_slack $inst]
    if {$slack eq "" || $slack < 400} continue
    if {[llength $marked] < 15} {
        lappend marked $inst $master [pin_nets $inst]
    } elseif {[llength $free] < 15} {
        lappend free $inst $master [pin_nets $inst]
    } else {
        break
    }
}

# one mark by the command, the others in the database as a script of the flow would set them
set_dont_touch [lindex $marked 0]
foreach {inst master nets} [lrange $marked 3 end] {
    [db_inst $inst] setDoNotTouch 1
}
if {[catch {replace_cell [lindex $marked 0] [get_lib_cells */[regsub {_SL$} [lindex $marked 1] _L]]} error]} {
    puts "dont_touch replace_cell refused: $error"
} else {
    puts "dont_touch replace_cell took a marked cell"
}
vt_recover $env(ECO_RECOVER_MARGIN) $env(ECO_HOLD_MARGIN) SL L $env(ECO_RECOVER_SEQUENTIAL)
report_marked recovery.marked $marked
report_marked recovery.free $free

# setup and hold repair as in the ECO, with the cells of the failing paths and their nets marked
set cells {}
foreach {side margin} [list max $env(ECO_SETUP_MARGIN) min $env(ECO_HOLD_MARGIN)] {
    foreach path [find_timing_paths -path_delay $side -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} continue
            set inst [get_cells -of_objects $pin]
            if {[dict exists $cells [get_full_name $inst]]} continue
            dict set cells [get_full_name $inst] [list $inst [get_property $inst ref_name] [pin_nets $inst]]
            set_dont_touch $inst
            foreach net [get_nets -quiet -of_objects [get_pins -of_objects $inst]] { set_dont_touch $net }
        }
    }
}
set path_cells [concat {*}[dict values $cells]]
repair_design -slew_margin $env(ECO_SLEW_MARGIN) -cap_margin $env(ECO_CAP_MARGIN)
repair_timing -setup -setup_margin $env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_buffer_removal
unset_dont_use $env(HOLD_CELLS)
repair_timing -hold -hold_margin $env(ECO_HOLD_MARGIN) -setup_margin $env(ECO_HOLD_SETUP_MARGIN) {*}$env(ECO_HOLD_TOOL_ARGS)
report_marked repair $path_cells

# the ECO's own delay cell at a hold end whose net is marked
set path [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
set end [get_property $path endpoint]
set_dont_touch [get_nets -of_objects $end]
set before [get_full_name [get_nets -of_objects $end]]
if {[catch {insert_buffer -buffer_cell [lindex $env(HOLD_CELLS) 0] -load_pins [list $end] -buffer_name hold_end \
             -net_name hold_end} error]} {
    puts "dont_touch insert_buffer refused at [get_full_name $end]: $error"
} else {
    puts "dont_touch insert_buffer at [get_full_name $end]: net $before now [get_full_name [get_nets -of_objects $end]]"
}
report_modes repaired
