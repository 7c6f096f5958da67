# usage (env): FLOW_DATABASE placed database, CHECK_MODE mode; run from the project root
set platform /opt/orfs/flow/platforms/asap7
set mode $env(CHECK_MODE)
set failures 0
proc fail {text} { upvar #0 failures failures; incr failures; puts "FAIL $text" }

foreach vt {L R SL} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $env(FLOW_DATABASE)

# a query of the constraints that finds nothing is a fault
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query unchecked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [unchecked_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            fail "QUERY $args matches nothing"
        }
        return $found
    }]
}
read_sdc [expr {[info exists env(CONSTRAINTS)] ? $env(CONSTRAINTS) : "constraints"}]/$mode.sdc
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename unchecked_$query $query
}
source $platform/setRC.tcl
estimate_parasitics -placement

# unconstrained endpoints, unclocked registers, loops. rst_n has no input delay in func and mbist, only a
# maximum delay, so inputs are judged by the endpoints they reach.
set report [file join [file dirname $env(FLOW_DATABASE)] check_setup_[file tail $mode].txt]
check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks > $report
set channel [open $report]
set lines [split [string trim [read $channel]] \n]
close $channel

# in func and mbist the scan inputs are false paths, so the first scan input of each chain has nothing else to
# time; such a pin is set aside only if every path into it starts at a scan_in port
set kept {}
set set_aside 0
set spare_clocks 0
foreach line $lines {
    set name [string trim $line]
    if {[string match */SI $name] && ($mode eq "func" || $mode eq "mbist")} {
        set starts [lmap start [get_fanin -to [get_pins $name] -startpoints_only] { get_full_name $start }]
        if {[llength $starts] && [llength [lsearch -all -inline -not -glob $starts {scan_in*}]] == 0} {
            incr set_aside
            continue
        }
    }
    # a spare flop's clock is tied low until a metal change joins it to a leaf of the tree
    if {[regexp {^spare_c\d+_sdfh_\d+/CLK$} $name]} {
        set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] 0]
        if {$driver ne "" && [string match TIELO* [get_property [get_cells -of_objects $driver] ref_name]]} {
            incr spare_clocks
            continue
        }
    }
    lappend kept $line
}
if {$set_aside} { puts "note: $set_aside chain heads fed only by scan_in set aside in $mode" }
if {$spare_clocks} { puts "note: $spare_clocks spare flops with their clock tied low set aside in $mode" }
set kept [lsearch -all -inline -not -regexp $kept {^Warning: There are \d+ unclocked register/latch pins\.$}]
if {$spare_clocks != [llength [lsearch -all -inline -regexp $lines {^\s*spare_c\d+_sdfh_\d+/CLK$}]]} {
    fail "spare flops with an unclocked pin that is not tied low"
}
if {[llength [lsearch -all -inline -glob $kept {  *}]] || [llength [lsearch -all -inline -not -glob $kept {Warning: There * unconstrained endpoint*}]] } {
    fail "check_setup in $mode:\n[join $kept \n]"
}

if {$mode eq "func"} {
    # placement and macros
    if {[catch {check_placement -verbose} message]} { fail "check_placement: $message" }
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set grid [$tech getManufacturingGrid]
    set die [$block getDieArea]
    set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "[$inst getName] is [$inst getPlacementStatus], not fixed" }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            fail "[$inst getName] lies outside the die"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} { fail "[$inst getName] is off the manufacturing grid" }
        foreach other $macros {
            if {$other eq $inst} continue
            set near [$other getBBox]
            if {[$box xMin] < [$near xMax] && [$box xMax] > [$near xMin] && [$box yMin] < [$near yMax] && [$box yMax] > [$near yMin]} {
                fail "[$inst getName] overlaps [$other getName]"
            }
        }
    }
    puts "checked [llength $macros] macros"

    # every supply pin on its net, and each grid joined
    set open_pins 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr open_pins
                if {$open_pins <= 5} { fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
            }
        }
    }
    if {$open_pins} { fail "$open_pins supply pins unconnected" }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net -dont_require_terminals} message]} { fail "check_power_grid $net: $message" }
    }
}

if {$failures} {
    puts "check-placed $mode: $failures failures"
    exit 1
}
puts "check-placed $mode: passed"
