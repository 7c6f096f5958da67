# usage (env): STAGE_DATABASE stage database; STAGE_STEP timing (default) or cells; for timing also STAGE_MODE mode,
# STAGE_CORNER slow or fast, STAGE_PARASITICS placement, global_routing or extraction (with STAGE_SPEF a scratch
# file) and STAGE_CLOCKS ideal or propagated (default); for cells STAGE_CELLS the file to write; run from the project
# root
set platform /opt/orfs/flow/platforms/asap7
set step [expr {[info exists env(STAGE_STEP)] ? $env(STAGE_STEP) : "timing"}]

proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }
proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

# cells, wire length and hold buffers of the database
if {$step eq "cells"} {
    read_db $env(STAGE_DATABASE)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    set out [open $env(STAGE_CELLS) w]
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        set box [$inst getBBox]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        puts $out [join [list cell [$inst getName] [$master getName] [format %.6f $area] [um [$box xMin]] [um [$box yMin]] \
            [um [$box xMax]] [um [$box yMax]]] "\t"]
        incr cells
    }
    close $out

    # the pins' half-perimeter on every stage, and on routed stages the length of the wires as well
    set nets 0
    set routed 0
    set half_perimeter 0
    set wire 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        incr nets
        set points {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {$found} { lappend points $x $y }
        }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            if {$found} { lappend points $x $y }
        }
        if {[llength $points] > 2} {
            set xs [lmap {x y} $points { set x }]
            set ys [lmap {x y} $points { set y }]
            incr half_perimeter [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        }
        set net_wire [$net getWire]
        if {$net_wire ne "NULL"} {
            incr routed
            incr wire [$net_wire getLength]
        }
    }
    puts "stage_cells cells $cells"
    puts "stage_wire nets $nets routed $routed half_perimeter [um $half_perimeter] routed_length [um $wire]"
    exit
}
if {$step ne "timing"} { error "stage_timing: no step named $step" }

set mode $env(STAGE_MODE)
set corner $env(STAGE_CORNER)
set parasitics $env(STAGE_PARASITICS)
set clocks [expr {[info exists env(STAGE_CLOCKS)] ? $env(STAGE_CLOCKS) : "propagated"}]
if {$clocks ni {ideal propagated}} { error "stage_timing: no clocks named $clocks" }

# one corner a session, as sign-off times it
set corner_name [dict get {slow SS fast FF} $corner]
foreach vt {L R SL} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner_name}_nldm_*.lib*]] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $env(STAGE_DATABASE)

# parasitics ahead of the constraints, whose port budgets count from the clock arrivals
source $platform/setRC.tcl
switch $parasitics {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extraction {
        # the timer takes the extraction through a SPEF, which is removed once read since each is some 200 MB
        source flow/extract_rc.tcl
        extract_rc $env(STAGE_SPEF)
        read_spef $env(STAGE_SPEF)
        file delete $env(STAGE_SPEF)
    }
    default { error "stage_timing: no parasitics named $parasitics" }
}

# before the tree the clocks stay ideal, and the port budgets count from the clock port
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc [expr {[info exists env(CONSTRAINTS)] ? $env(CONSTRAINTS) : "constraints"}]/$mode.sdc
if {$clocks eq "propagated"} { set_propagated_clock [all_clocks] }

puts "stage_timing $mode $corner $parasitics $clocks setup [ps [sta::worst_slack_cmd max]]\
 [ps [sta::total_negative_slack_cmd max]] hold [ps [sta::worst_slack_cmd min]] [ps [sta::total_negative_slack_cmd min]]"
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 2 -fields {fanout}
report_checks -path_delay min -group_path_count 2
