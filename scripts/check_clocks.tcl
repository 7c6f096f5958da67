# usage (env): CHECK_DATABASE clock tree or later database (.odb or .def), CHECK_MODE mode, CHECK_CORNER slow or
# fast, CHECK_SDC constraints (default constraints/MODE.sdc); run from the project root
set platform /opt/orfs/flow/platforms/asap7
set mode $env(CHECK_MODE)
set corner $env(CHECK_CORNER)
set sdc [expr {[info exists env(CHECK_SDC)] ? $env(CHECK_SDC) : "constraints/$mode.sdc"}]
set failures 0
proc fail {text} { upvar #0 failures failures; incr failures; puts "FAIL $text" }

# libraries of the corner
set corner_name [dict get {slow SS fast FF} $corner]
foreach vt {L R SL} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner_name}_nldm_*.lib*]] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# database
set database $env(CHECK_DATABASE)
if {[file extension $database] eq ".def"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    read_lef $platform/lef/fakeram_256x128.lef
    read_def $database
} else {
    read_db $database
}
set block [ord::get_db_block]

# clock-path slew limits as the constraints set them
set slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    global slew_limits
    set value [lindex [lsearch -all -inline -not -glob $args -*] 0]
    set objects [lindex [lsearch -all -inline -not -glob $args -*] 1]
    if {"-data_path" ni $args} {
        foreach clock [get_clocks -quiet $objects] {
            dict set slew_limits [get_name $clock] $value
        }
    }
    sdc_set_max_transition {*}$args
}
read_sdc $sdc
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition
set_propagated_clock [all_clocks]

# routed wires are extracted, global routes and placed cells estimated
source $platform/setRC.tcl
set clock_net [[$block findBTerm clk] getNet]
if {[$clock_net getWire] ne "NULL"} {
    set parasitics "extracted"
    # one extraction serves every later session on the same copy of the database
    set spef [file rootname $database].rcx.spef
    if {![file exists $spef] || [file mtime $spef] < [file mtime $database]} {
        source flow/extract_rc.tcl
        extract_rc $spef
    }
    read_spef $spef
} elseif {[llength [[[$block findBTerm clk] getNet] getGuides]]} {
    set parasitics "global route estimate"
    estimate_parasitics -global_routing
} else {
    set parasitics "placement estimate"
    estimate_parasitics -placement
}

# the clock network from each port: cells that pass the clock, and the clock pins that end it
set sink_masters {DFF* SDF* DLL* DHL* fakeram*}
set inverting_masters {INV* CKINV* NAND* NOR* XNOR* AOI* OAI*}
set passing_masters {BUF* CKBUF* HB* ICG* AND* OR* MUX* XOR* AO* OA*}
proc match_any {patterns name} {
    foreach pattern $patterns { if {[string match $pattern $name]} { return 1 } }
    return 0
}

set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
foreach clock $clocks {
    set port [lindex [get_property [get_clocks $clock] sources] 0]
    set bterm [$block findBTerm [get_full_name $port]]
    if {$bterm eq "NULL"} {
        fail "clock $clock has no port in the layout"
        continue
    }
    set tree_pins($clock) [list [get_full_name $port]]
    set sinks($clock) {}
    set queue [list [list [$bterm getNet] 0]]
    set visited {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inverted
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[match_any $sink_masters $master]} {
                # rising-edge cells and low latches take the rising transition at their clock pin
                set active_fall [match_any {*DFFL* *SDFL* *DHL*} $master]
                lappend sinks($clock) [list $pin_name $master [expr {$inverted ^ $active_fall}] $active_fall]
                continue
            }
            if {[match_any $inverting_masters $master]} {
                set flip 1
            } elseif {[match_any $passing_masters $master]} {
                set flip 0
            } else {
                fail "clock $clock passes $master ([$inst getName]), a cell of unknown sense"
                continue
            }
            lappend tree_pins($clock) $pin_name
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend tree_pins($clock) "[$inst getName]/[[$output getMTerm] getName]"
                    lappend queue [list [$output getNet] [expr {$inverted ^ $flip}]]
                }
            }
        }
    }
}

# every register clock pin is reached from a clock port
set reached {}
# the database escapes brackets in names, the timer does not
foreach clock $clocks { foreach sink $sinks($clock) { dict set reached [string map {\\ ""} [lindex $sink 0]] 1 } }
set unreached {}
set spare_clocks 0
foreach pin [all_registers -clock_pins] {
    set name [string map {\\ ""} [get_full_name $pin]]
    if {[dict exists $reached $name]} continue
    # a spare flop's clock is tied low until a metal change joins it to a leaf of the tree
    if {[regexp {^spare_c\d+_sdfh_\d+/CLK$} $name]} {
        set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
        if {$driver ne "" && [string match TIELO* [get_property [get_cells -of_objects $driver] ref_name]]} {
            incr spare_clocks
            continue
        }
    }
    lappend unreached $name
}
if {$spare_clocks} { puts "note: $spare_clocks spare flops with their clock tied low set aside" }
if {[llength $unreached]} {
    fail "[llength $unreached] register clock pins are not reached from a clock port, e.g. [lrange $unreached 0 2]"
}

proc number {pin property} {
    set object [get_pins -quiet $pin]
    if {![llength $object]} { set object [get_ports -quiet $pin] }
    if {![llength $object]} {
        fail "$pin is not in the timing graph"
        return 0.0
    }
    set value [get_property $object $property]
    if {![string is double -strict $value] || abs($value) > 1e9} {
        fail "$pin has no $property ('$value')"
        return 0.0
    }
    return $value
}

# latency at each sink from its clock's active edge, slew at every pin of the tree
puts [format "%-7s %-5s %-6s %6s %9s %9s %9s %9s %9s  %s" \
    mode corner clock sinks "ins min" "ins max" skew "slew max" limit "worst slew pin"]
foreach clock $clocks {
    if {![llength $sinks($clock)]} {
        fail "clock $clock reaches no register or macro"
        continue
    }
    set period [get_property [get_clocks $clock] period]
    set early {}
    set late {}
    foreach sink $sinks($clock) {
        lassign $sink pin master from_fall active_fall
        set transition [expr {$active_fall ? "fall" : "rise"}]
        set edge [expr {$from_fall ? $period / 2.0 : 0.0}]
        lappend early [expr {[number $pin arrival_min_$transition] - $edge}]
        lappend late [expr {[number $pin arrival_max_$transition] - $edge}]
    }
    set insertion_min [tcl::mathfunc::min {*}$early]
    set insertion_max [tcl::mathfunc::max {*}$late]
    set skew [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]

    set worst_slew 0.0
    set worst_pin ""
    set slews {}
    foreach pin [concat $tree_pins($clock) [lmap sink $sinks($clock) { lindex $sink 0 }]] {
        set slew [number $pin slew_max]
        lappend slews [list $pin $slew]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin $pin
        }
    }
    set limit none
    set over($clock) {}
    if {[dict exists $slew_limits $clock]} {
        set limit [dict get $slew_limits $clock]
        foreach item $slews {
            if {[lindex $item 1] > $limit} { lappend over($clock) $item }
        }
    }
    set pin_count($clock) [llength $slews]
    puts [format "%-7s %-5s %-6s %6d %9.1f %9.1f %9.1f %9.1f %9s  %s" $mode $corner $clock [llength $sinks($clock)] \
        $insertion_min $insertion_max $skew $worst_slew $limit $worst_pin]
    puts "tree of $clock: [llength $tree_pins($clock)] pins of its port, buffers, inverters and gates"
}
puts "parasitics: $parasitics; times in ps; skew is the spread of late latency over the sinks"

# slew at every pin of each tree against its clock's limit
foreach clock $clocks {
    if {![dict exists $slew_limits $clock]} {
        fail "clock $clock has no clock-path slew limit (set_max_transition -clock_path) in $sdc"
        continue
    }
    if {![info exists over($clock)] || ![llength $over($clock)]} continue
    set limit [dict get $slew_limits $clock]
    puts "FAIL clock $clock in $mode at $corner: [llength $over($clock)] of $pin_count($clock) pins over the\
        clock-path slew limit of $limit ps"
    foreach item [lsort -real -decreasing -index 1 $over($clock)] {
        lassign $item pin slew
        fail [format "clock %s pin %s slew %.1f ps over the limit of %s ps" $clock $pin $slew $limit]
    }
}
report_clock_skew -digits 1

if {$failures} {
    puts "FAIL $failures faults in $mode at $corner"
    exit 1
}
puts "PASS clocks in $mode at $corner"
