source $::env(SCRIPTS_DIR)/util.tcl

set step $env(ECO_STEP)
set spef $env(ECO_SPEF)

# a repair round times every mode at both corners in one session, so hold repair in one mode sees the setup
# slack of the others; a report times one corner a session, one mode as sign-off does or several
set modes $env(ECO_MODES)
if {$step in {report net_slack}} {
    set corners [list $env(ECO_CORNER)]
} else {
    set corners {slow fast}
}
# a report may time modes under several sets of constraints, as NAME FOLDER MODES triples; its modes are then
# NAME_MODE
set constraint_sets [list {} $env(ECO_CONSTRAINTS) $modes]
if {$step eq "report" && [info exists env(ECO_REPORT_CONSTRAINTS)] && $env(ECO_REPORT_CONSTRAINTS) ne ""} {
    set constraint_sets $env(ECO_REPORT_CONSTRAINTS)
}
set timed_modes {}
foreach {name folder set_modes} $constraint_sets {
    foreach mode $set_modes {
        lappend timed_modes [expr {$name eq "" ? $mode : "${name}_$mode"}] $folder/$mode.sdc
    }
}
foreach corner $corners {
    set libraries($corner) {}
    foreach library $env([string toupper $corner]_LIB_FILES) {
        # copies without the clock gates' enable condition on the output arc, so registers behind a gate held open
        # stay timed
        set copy [file join $env(ECO_LIBERTY) [file tail $library]]
        if {[file exists $copy]} { set library $copy }
        read_liberty $library
        lappend libraries($corner) $library
    }
}

read_db $env(ECO_INPUT)
source $env(PLATFORM_DIR)/setRC.tcl
source flow/final_rc.tcl
set_dont_use $env(DONT_USE_CELLS)

proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

# the parasitics come ahead of the constraints, whose port budgets follow the clock arrivals
proc time_modes {spef} {
    read_spef -name rc $spef
    set ::clock_tree_built 1
    foreach {mode constraints} $::timed_modes {
        set_mode $mode
        foreach corner $::corners {
            define_scene ${mode}_$corner -mode $mode -liberty $::libraries($corner) -spef rc
        }
        read_sdc -mode $mode $constraints
        set_propagated_clock [all_clocks]
    }
}

source flow/extract_rc.tcl
proc extract {spef} {
    extract_rc $spef
}

proc report_modes {label} {
    foreach {mode constraints} $::timed_modes {
        foreach corner $::corners {
            set scene [sta::find_scene ${mode}_$corner]
            puts "eco_timing $label $mode $corner setup [ps [sta::worst_slack_scene $scene max]]\
 hold [ps [sta::worst_slack_scene $scene min]]"
        }
    }
    puts "eco_timing $label tns setup [ps [sta::total_negative_slack_cmd max]] hold [ps [sta::total_negative_slack_cmd min]]"
    report_limits $label
}

proc report_limits {label} {
    puts "eco_limits $label [join [dict keys $::timed_modes] +] slew [sta::max_slew_violation_count]\
 capacitance [sta::max_capacitance_violation_count]"
}

# Every mode holds test_mode, so the timer gives its fanout no slew while sign-off checks that cone all the same.
# The limits are counted and repaired with that hold lifted, and timing with it in place.
proc hold_test_mode {hold} {
    set pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ *DF*" *test_mode*] \
        -filter "direction == output"]
    foreach {mode constraints} $::timed_modes {
        set_mode $mode
        set value [expr {[lindex [split $mode _] end] in {shift capture}}]
        foreach pin $pins {
            if {$hold} {
                set_case_analysis [expr {[get_property $pin lib_pin_name] eq "QN" ? 1 - $value : $value}] $pin
            } else {
                unset_case_analysis $pin
            }
        }
    }
}

if {$step eq "report"} {
    time_modes $spef
    report_modes final
    report_checks -path_delay max -group_path_count 1 -format end
    report_checks -path_delay min -group_path_count 1 -format end
    report_checks -path_delay max -group_path_count 1 -fields {slew capacitance}
    report_checks -path_delay min -group_path_count 1 -fields {slew capacitance}
    hold_test_mode 0
    report_limits final
    report_check_types -max_slew -max_capacitance -violators
    exit
}

# the worst setup slack through each net, at its driver, over the modes at the corner: the metal ECO's edit list
# hangs new loads on nets with room for them
if {$step eq "net_slack"} {
    time_modes $spef
    set out [open $env(ECO_NET_SLACK).new w]
    # the signal wire capacitance of the platform's RC settings, F/m, written in fF/um
    set wire [expr {[est::wire_signal_capacitance [sta::find_scene [lindex $timed_modes 0]_$env(ECO_CORNER)]] * 1e9}]
    puts $out "net_slack margin $env(ECO_SETUP_MARGIN) constraints $env(ECO_CONSTRAINTS) modes [join $modes +]\
 corner $env(ECO_CORNER) wire_capacitance [format %.4f $wire]"
    set written 0
    foreach net [get_nets *] {
        set drivers [sta::net_driver_pins $net]
        if {[llength $drivers] != 1} continue
        set driver [lindex $drivers 0]
        set slack [get_property $driver slack_max]
        if {[string is double -strict $slack] && abs([sta::time_ui_sta $slack]) < 1e-6} {
            set slack [ps [sta::time_ui_sta $slack]]
        } else {
            set slack none
        }
        if {[get_property $driver is_port]} {
            set cell "port -"
        } else {
            set cell "[get_property [get_property $driver instance] ref_name] [get_property $driver name]"
        }
        puts $out "[string map {\\ ""} [get_full_name $net]] $cell $slack"
        incr written
    }
    close $out
    if {$written == 0} { error "no net was timed" }
    file rename -force $env(ECO_NET_SLACK).new $env(ECO_NET_SLACK)
    puts "eco_net_slack $written nets"
    exit
}

remove_fillers
extract $spef
time_modes $spef
report_modes before

# cells and connections ahead of the repair
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

set block [ord::get_db_block]
set before_cells [dict create]
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set before_nets [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before_nets [$net getName] [net_pins $net]
}

# rerouted clock nets keep to the clock layers
source $env(FASTROUTE_TCL)
source flow/global_route.tcl
global_route -start_incremental
source flow/chain_ends.tcl

# repairs on extracted wires
source flow/clock_slew.tcl
clock_slew_upsize $env(CLOCK_SLEW_AIM_ROUTED) {}
hold_test_mode 0
report_limits free
repair_design -slew_margin $env(ECO_SLEW_MARGIN) -cap_margin $env(ECO_CAP_MARGIN)
hold_test_mode 1
repair_timing -setup -setup_margin $env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_buffer_removal
# hold repair keeps the setup margin of every mode, func and mbist included
unset_dont_use $env(HOLD_CELLS)
repair_timing -hold -hold_margin $env(ECO_HOLD_MARGIN) -setup_margin $env(ECO_HOLD_SETUP_MARGIN) {*}$env(ECO_HOLD_TOOL_ARGS)

# an end that the repair leaves under the margin gets a delay cell of its own, where its setup slack allows
set mended 0
foreach end [find_timing_paths -path_delay min -slack_max $env(ECO_HOLD_MARGIN) -group_path_count 200 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    if {[get_property $pin is_port] || [get_property $pin slack_max] < $env(ECO_HOLD_SETUP_MARGIN) + 30} continue
    # a delay cell on a dont_touch net stops the round with an error, so such an end is left to hold repair
    if {[[sta::sta_to_db_net [get_nets -of_objects $pin]] isDoNotTouch]} continue
    insert_buffer -buffer_cell [lindex $env(HOLD_CELLS) 0] -load_pins [list $pin] -buffer_name hold_end -net_name hold_end
    incr mended
}
puts "eco_hold_ends $env(ECO_ROUND) $mended"
source flow/scan_hold_split.tcl

# setup slack over ECO_RECOVER_MARGIN in every mode at both corners goes to power: cells move to a higher
# threshold of the same footprint, SLVT to LVT and then LVT to RVT. This comes after hold repair, whose delay cells
# need setup slack on ends that are critical both ways, and keeps the hold margin.
if {$env(ECO_ROUND) in $env(ECO_RECOVER_ROUNDS)} {
    source flow/vt_recover.tcl
    foreach {from to} {SL L L R} {
        vt_recover $env(ECO_RECOVER_MARGIN) $env(ECO_HOLD_MARGIN) $from $to $env(ECO_RECOVER_SEQUENTIAL)
    }
    report_modes recovered
}

# a cell changed only to another threshold flavour keeps its footprint, pins and wires
proc flavour {master} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master {}
}

# legalize only new and resized cells: every other cell is locked in place meanwhile
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name]} continue
    lassign [dict get $before_cells $name] master location status
    if {[flavour [[$inst getMaster] getName]] ne [flavour $master]} continue
    if {$status ni {PLACED FIRM}} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst $status
}
detailed_placement
foreach {inst status} $locked {
    $inst setPlacementStatus $status
}

# old wires of every net whose pins changed or moved go, so the router lays them anew
set changed_cells 0
set swapped_cells 0
set added_cells 0
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name]} {
        lassign [dict get $before_cells $name] master location
        set now [[$inst getMaster] getName]
        if {[$inst getLocation] eq $location} {
            if {$now eq $master} continue
            if {[flavour $now] eq [flavour $master]} {
                incr swapped_cells
                continue
            }
        }
        incr changed_cells
    } else {
        incr added_cells
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $touched $name]} continue
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
set removed_cells [expr {[dict size $before_cells] + $added_cells - [llength [$block getInsts]]}]
puts "eco_cells $env(ECO_ROUND) added $added_cells changed $changed_cells swapped $swapped_cells removed $removed_cells\
 nets [dict size $touched]"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

global_route -end_incremental -congestion_report_file $env(REPORTS_DIR)/congestion_eco_$env(ECO_ROUND).rpt
detailed_route -output_drc $env(REPORTS_DIR)/5_4_eco_$env(ECO_ROUND)_drc.rpt -droute_end_iter 64 -verbose 1

filler_placement $env(FILL_CELLS)
global_connect
check_placement -verbose

# the next round or the report stage times the new wires
extract $spef

write_db $env(ECO_OUTPUT)
