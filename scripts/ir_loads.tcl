# usage (env): CHECK_DATABASE layout with its power grid (.odb or .def), CHECK_LOAD mbist or shift, CHECK_OUT
# folder for the reports, CHECK_ACTIVITY net activity of the mbist load (scripts/vcd_activity.py), CHECK_SOURCES
# bump points (default flow/power_sources.toml); run from the project root
#
# Loads, at the slow corner (0.63 V), with sign-off's bump points:
#   mbist  the mbist constraints of CONSTRAINTS (default constraints: clk 943 ps, hclk 2.5 ns, tck 20 ns). Every
#          macro draws 5 mW at 943 ps, the estimate for an access in every cycle, in place of its Liberty power, and
#          5.28 mW at the speed grade's 893 ps. Every net takes the activity of a netlist
#          simulation of March C- on all macros at once, from a random start state, so that the core's
#          free-running logic moves as it would on silicon.
#   shift  the shift constraints (clk and hclk at 10 ns), every net toggling in half of the cycles. A macro
#          then draws 5 mW scaled from 1.06 GHz to 100 MHz (0.47 mW), as if accessed in every shift cycle.
set platform /opt/orfs/flow/platforms/asap7
set load $env(CHECK_LOAD)
set out $env(CHECK_OUT)
set sources_file [expr {[info exists env(CHECK_SOURCES)] ? $env(CHECK_SOURCES) : "flow/power_sources.toml"}]
set supply 0.63
set limit_pct 2.4
file mkdir $out

foreach vt {L R SL} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

set database $env(CHECK_DATABASE)
if {[file extension $database] eq ".def"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    read_lef $platform/lef/fakeram_256x128.lef
    read_def $database
} else {
    read_db $database
}
set block [ord::get_db_block]

read_sdc [expr {[info exists env(CONSTRAINTS)] ? $env(CONSTRAINTS) : "constraints"}]/$load.sdc
set_propagated_clock [all_clocks]

# wire values of the platform; M8 and M9 have none there, so they take the extraction rules' values
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
if {[[[$block findBTerm clk] getNet] getWire] ne "NULL"} {
    set parasitics "extracted"
    # one extraction serves every later session on the same copy of the database
    set spef [file rootname $database].spef
    if {![file exists $spef] || [file mtime $spef] < [file mtime $database]} {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $spef
    }
    read_spef $spef
} elseif {[llength [[[$block findBTerm clk] getNet] getGuides]]} {
    set parasitics "global route estimate"
    estimate_parasitics -global_routing
} else {
    set parasitics "placement estimate"
    estimate_parasitics -placement
}

# activity
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
if {[llength $macros] != 12} {
    puts "FAIL [llength $macros] macros in $database, not 12"
    exit 1
}
switch $load {
    mbist {
        # the 5 mW of a macro accessed in every cycle are those of 1.06 GHz, and scale with the clock
        set macro_power [expr {5.0e-3 * 943.0 / [get_property [get_clocks clk] period]}]
        set activity "simulation, $env(CHECK_ACTIVITY)"
        # no global setting here, since a pin of the list would then keep the global value. Nets that the
        # simulation does not name, such as those of the clock tree, take their activity from their drivers.
        set channel [open $env(CHECK_ACTIVITY)]
        set groups {}
        set ports {}
        set found 0
        set missing 0
        foreach line [split [read $channel] \n] {
            if {[string trim $line] eq ""} continue
            if {[catch {llength $line} count] || $count != 3 || ![string is double -strict [lindex $line 1]]
                    || ![string is double -strict [lindex $line 2]]} {
                puts "FAIL unreadable line in $env(CHECK_ACTIVITY): $line"
                exit 1
            }
            lassign $line name toggles duty
            set net [$block findNet [string map {[ \\[ ] \\]} $name]]
            if {$net eq "NULL"} { set net [$block findNet $name] }
            if {$net eq "NULL"} {
                incr missing
                continue
            }
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                }
            }
            set values [list [format %.2g $toggles] [format %.2f $duty]]
            if {$driver ne ""} {
                dict lappend groups $values $driver
            } else {
                foreach bterm [$net getBTerms] {
                    if {[$bterm getIoType] eq "INPUT"} { dict lappend ports $values [$bterm getName] }
                }
            }
            incr found
        }
        close $channel
        if {$found < 0.9 * ($found + $missing)} {
            puts "FAIL only $found of [expr {$found + $missing}] simulated nets are in $database"
            exit 1
        }
        dict for {values pins} $groups {
            lassign $values toggles duty
            set_power_activity -pins [get_pins $pins] -activity $toggles -duty $duty -clock clk
        }
        dict for {values names} $ports {
            lassign $values toggles duty
            set_power_activity -input_ports [get_ports $names] -activity $toggles -duty $duty -clock clk
        }
        append activity " ($found nets set, $missing not in the layout)"
    }
    shift {
        set macro_power [expr {5.0e-3 * 0.943 / 10.0}]
        set activity "every net in half of the 10 ns cycles"
        set_power_activity -global -activity 0.5
        set_power_activity -input -activity 0.5
    }
    default {
        puts "FAIL unknown load $load"
        exit 1
    }
}
foreach macro $macros {
    set_pdnsim_inst_power -inst [$macro getName] -power $macro_power
}
report_power > $out/power.rpt

# bump points, each a square of the strap width on M9
proc read_sources {path net} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp -line "^sources\\.$net\\s*=\\s*(\\\[.*\\\])\\s*\$" $text -> list]} {
        error "no sources.$net in $path"
    }
    set points [regexp -all -inline {\[\s*"M9"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $list]
    if {![llength $points] || [llength $points] / 3 != [regexp -all {\[\s*"} $list]} {
        error "sources.$net in $path holds points that are not on M9 or cannot be read"
    }
    return [lmap {all x y} $points { list $x $y }]
}

set results {}
set worst_pins {}
set failures 0
foreach {net volts} [list VDD $supply VSS 0.0] {
    set points [read_sources $sources_file $net]
    set source_file $out/$net.vsrc
    set channel [open $source_file w]
    foreach point $points { puts $channel "[lindex $point 0], [lindex $point 1], 1.6, $volts" }
    close $channel

    set voltage_file $out/$net.voltage.csv
    file delete $voltage_file
    analyze_power_grid -net $net -vsrc $source_file -voltage_file $voltage_file -error_file $out/$net.errors

    # worst pin voltage from the file of every instance pin on the net
    set channel [open $voltage_file]
    set pins 0
    set worst $volts
    set worst_fields {}
    foreach line [split [read $channel] \n] {
        set fields [split $line ,]
        set value [string trim [lindex $fields end]]
        if {![string is double -strict $value]} continue
        incr pins
        if {($net eq "VDD" && $value < $worst) || ($net eq "VSS" && $value > $worst)} {
            set worst $value
            set worst_fields $fields
        }
    }
    close $channel
    if {$pins < 1000} {
        puts "FAIL $voltage_file holds only $pins pin voltages"
        incr failures
        continue
    }
    set drop_mv [expr {abs($volts - $worst) * 1000.0}]
    set drop_pct [expr {$drop_mv / ($supply * 1000.0) * 100.0}]
    lappend results [list $net [llength $points] $pins $drop_mv $drop_pct]
    if {[llength $worst_fields] >= 6} {
        lassign $worst_fields name terminal layer x y
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
        set master [expr {$inst eq "NULL" ? "?" : [[$inst getMaster] getName]}]
        lappend worst_pins [format "worst %-4s %-5s %s/%s (%s) on %s at (%.1f, %.1f) um, %.4f V" \
            $load $net $name $terminal $master $layer $x $y $worst]
    }
    if {$drop_pct > $limit_pct} {
        puts "FAIL $net drops [format %.2f $drop_pct]% under the $load load, over $limit_pct%"
        incr failures
    }
}

puts "load $load: $activity; macros [format %.2f [expr {$macro_power * 1e3}]] mW each; parasitics $parasitics"
puts [format "%-5s %-5s %7s %8s %9s %8s %7s" load net sources pins "drop mV" "drop %" limit]
foreach result $results {
    lassign $result net count pins drop_mv drop_pct
    puts [format "%-5s %-5s %7d %8d %9.2f %7.2f%% %6.1f%%" $load $net $count $pins $drop_mv $drop_pct $limit_pct]
}
foreach line $worst_pins { puts $line }
if {$failures || [llength $results] != 2} { exit 1 }
puts "PASS drop under the $load load"
