# usage (env): SETUP_DATABASE routed database (.odb, or .def with SETUP_LEFS), SETUP_SPEF parasitics, SETUP_MODE mode,
# SETUP_CORNER library corner (SS), SETUP_LIBERTY folder of the sequential libraries without the clock gates' enable
# condition, SETUP_OUT records, SETUP_REPORT full reports of the worst paths, SETUP_PATHS how many; run from the
# project root
set platform /opt/orfs/flow/platforms/asap7
set mode $env(SETUP_MODE)
set corner $env(SETUP_CORNER)
set path_count [expr {[info exists env(SETUP_PATHS)] ? $env(SETUP_PATHS) : 200}]

# libraries of the corner
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set folder [expr {$group eq "SEQ" ? $env(SETUP_LIBERTY) : "$platform/lib/NLDM"}]
        set found [lsort [glob -nocomplain $folder/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
        if {![llength $found]} { error "no $group $vt library of corner $corner in $folder" }
        read_liberty [lindex $found 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# database
set database $env(SETUP_DATABASE)
if {[file extension $database] eq ".def"} {
    foreach lef $env(SETUP_LEFS) { read_lef $lef }
    read_def $database
} else {
    read_db $database
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc read_parasitics {spef} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
}

# parasitics before the constraints, whose port budgets count from the mean clock arrival of the routed tree
set spef $env(SETUP_SPEF)
read_parasitics $spef

set ::clock_tree_built 1
read_sdc [expr {[info exists env(CONSTRAINTS)] ? $env(CONSTRAINTS) : "constraints"}]/$mode.sdc
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# read again, because the timer keeps the reduced net models made while the constraints asked for arrivals, and the
# output loads set after that would not reach them
read_parasitics $spef

set out [open $env(SETUP_OUT) w]
proc emit {args} { puts $::out [join $args \t] }
proc ps {seconds} { format %.3f [expr {$seconds * 1e12}] }
proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

emit run database $database
emit run parasitics $spef
emit run mode $mode
emit run corner $corner

# the report of the worst path sets the format of the reports below, which crash without it; a later search would
# free the paths that the one below finds, so this one comes first
report_checks -path_delay max -format full_clock_expanded -digits 4 > $env(SETUP_REPORT)
emit worst [ps [sta::worst_slack_cmd max]]

# every endpoint, worst first over all path groups
set ends {}
foreach end [sta::find_timing_paths -path_delay max -group_path_count 100000000] { lappend ends [list [$end slack] $end] }
if {![llength $ends]} { error "no setup endpoints" }
set ends [lmap pair [lsort -real -index 0 $ends] { lindex $pair 1 }]
foreach end $ends {
    emit endpoint [ps [$end slack]] [$end check_role] [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]
}

# routed length of a net from its wire, or the half perimeter of its pins where it has none
proc net_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        set box [$net getTermBBox]
        return [list hpwl [expr {[$box dx] + [$box dy]}]]
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set last {}
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set last {}
        } elseif {$code in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            lassign [$decoder getPoint] x y
            if {[llength $last]} { incr length [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}] }
            set last [list $x $y]
        }
    }
    return [list routed $length]
}

proc centre {pin} {
    if {[$pin is_top_level_port]} {
        set box [[$::block findBTerm [get_full_name $pin]] getBBox]
    } else {
        set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# the time column (or the delay column) of the first report line that holds the description
proc time_at {lines rank description {column time}} {
    foreach line $lines {
        set at [string first $description $line]
        if {$at < 0} continue
        set numbers [regexp -all -inline {\-?[0-9]+\.[0-9]+} [string range $line 0 $at-1]]
        if {[llength $numbers] < 2} continue
        return [lindex $numbers [expr {$column eq "time" ? "end" : "end-1"}]]
    }
    error "path $rank: no report line with '$description'"
}

proc owner {pin} { expr {[$pin is_top_level_port] ? "port" : [get_full_name [$pin instance]]} }

# the worst paths in detail
set report [open $env(SETUP_REPORT) a]
set rank 0
foreach end [lrange $ends 0 [expr {$path_count - 1}]] {
    incr rank
    sta::redirect_string_begin
    sta::report_path_end $end
    set text [sta::redirect_string_end]
    puts $report $text

    # clock side, read from the report where the path end keeps no figure of its own
    set lines [split $text \n]
    set uncertainty [time_at $lines $rank "clock uncertainty" delay]
    set crpr [time_at $lines $rank "clock reconvergence pessimism" delay]
    set launch_edge [time_at $lines $rank " edge)"]
    set start [get_property $end startpoint]
    if {[$start is_top_level_port]} {
        set at [lsearch -glob $lines "*input external delay*"]
        if {$at < 1} { error "path $rank: no input delay" }
        set clock_time [lindex [regexp -all -inline {\-?[0-9]+\.[0-9]+} [lindex $lines $at-1]] end]
    } else {
        set clock_pin [get_pins -quiet -of_objects [$start instance] -filter "is_clock"]
        if {[llength $clock_pin] != 1} { error "path $rank: [get_full_name $start] has no single clock pin" }
        set clock_time [time_at $lines $rank " [get_full_name $clock_pin] ("]
    }
    set launch_latency [format %.3f [expr {$clock_time - $launch_edge}]]

    # data path, pin by pin
    set points [get_property $end points]
    set cells {}
    set previous_time ""
    set previous_pin ""
    set wire_delay 0.0
    set span 0
    set nets {}
    foreach point $points {
        set pin [$point pin]
        set time [expr {[$point arrival] * 1e12}]
        if {$previous_pin ne ""} {
            set same [expr {![$pin is_top_level_port] && ![$previous_pin is_top_level_port] && [$pin instance] eq [$previous_pin instance]}]
            if {$same} {
                # a full adder's sum can follow its own carry output, and the two arcs make one cell
                set instance [get_full_name [$pin instance]]
                set delay [expr {$time - $previous_time}]
                if {[llength $cells] && [lindex $cells end 0] eq $instance} {
                    lset cells end 2 [expr {[lindex $cells end 2] + $delay}]
                } else {
                    lappend cells [list $instance [get_property [$pin instance] ref_name] $delay $input_wire]
                }
            } else {
                set input_wire [expr {$time - $previous_time}]
                set wire_delay [expr {$wire_delay + $input_wire}]
                set span [expr {$span + [distance [centre $previous_pin] [centre $pin]]}]
                set net [get_nets -quiet -of_objects $pin]
                if {[llength $net]} { dict set nets [get_full_name $net] [sta::sta_to_db_net $net] }
            }
        }
        set previous_pin $pin
        set previous_time $time
    }

    set routed 0
    set estimated 0
    set length 0
    dict for {name net} $nets {
        if {$net eq "NULL"} { error "path $rank: net $name is not in the database" }
        lassign [net_length $net] kind value
        incr length $value
        incr [expr {$kind eq "routed" ? "routed" : "estimated"}]
    }

    set hold_count 0
    set hold_delay 0.0
    foreach cell $cells {
        # the hold repair names every buffer that it inserts hold followed by a number, and resizing keeps the name
        if {[regexp {^hold[0-9]+$} [lindex $cell 0]]} {
            incr hold_count
            set hold_delay [expr {$hold_delay + [lindex $cell 2] + [lindex $cell 3]}]
        }
    }

    set finish [$end pin]
    lassign [centre $start] launch_x launch_y
    lassign [centre $finish] capture_x capture_y
    emit path $rank [ps [$end slack]] [ps [$end data_arrival_time]] $launch_latency [ps [$end target_clk_delay]] \
        [format %.3f $crpr] [format %.3f [expr {-$uncertainty}]] [ps [$end margin]] [llength $cells] $hold_count \
        [format %.3f $hold_delay] [format %.3f $wire_delay] [um [distance [centre $start] [centre $finish]]] [um $span] \
        [um $length] $routed $estimated [um $launch_x] [um $launch_y] [um $capture_x] [um $capture_y] \
        [owner $start] [owner $finish] [get_full_name $start] [get_full_name $finish]
    foreach cell $cells {
        lassign $cell instance master delay input_wire
        emit cell $rank $instance $master [format %.3f $delay] [format %.3f $input_wire]
    }
}
close $report
emit end [llength $ends] $rank
close $out
