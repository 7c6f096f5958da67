# usage (env): VIEW_OUT views folder, CHECK_OUT folder of the reports, CHECK_STEP abstract (with CHECK_CASES, the
# timing views' cases) or timing (with CHECK_CASE and VIEW_LIBERTY); a case is MODE_CORNER for the product and
# grade_MODE_CORNER for the speed grade; run from the project root
set platform /opt/orfs/flow/platforms/asap7
set views $env(VIEW_OUT)
set out $env(CHECK_OUT)
set step $env(CHECK_STEP)

proc microns {value} {
    format %.3f [expr {$value / 1000.0}]
}

proc box_line {kind name layer box} {
    return "$kind $name $layer [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}

# abstract and timing models in a tiny top
if {$step eq "abstract"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef -library $views/dnr.lef
    foreach case $env(CHECK_CASES) {
        read_liberty $views/dnr_$case.lib
        report_lib_cell dnr_$case/dnr > $out/model_$case.txt
        set file [open $out/clocks_$case.txt w]
        foreach pin [get_lib_pins dnr_$case/dnr/*] {
            if {[get_property $pin is_clock]} {
                puts $file [get_property $pin name]
            }
        }
        close $file
    }

    set file [open $out/top.v w]
    puts $file "module views_top;\ndnr u_dnr ();\nendmodule"
    close $file
    read_verilog $out/top.v
    link_design views_top

    set file [open $out/abstract.txt w]
    set inst [[ord::get_db_block] findInst u_dnr]
    set master [$inst getMaster]
    puts $file "macro [$master getName] [$master getType] [microns [$master getWidth]] [microns [$master getHeight]]"
    foreach mterm [$master getMTerms] {
        puts $file "pin [$mterm getName] [$mterm getIoType] [$mterm getSigType]"
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                puts $file [box_line shape [$mterm getName] [[$box getTechLayer] getName] $box]
            }
        }
    }
    foreach box [$master getObstructions] {
        puts $file [box_line obstruction - [[$box getTechLayer] getName] $box]
    }
    foreach pin [get_pins u_dnr/*] {
        puts $file "instance_pin [get_property $pin lib_pin_name] [get_property $pin direction]"
    }
    close $file
    exit
}

# netlist, parasitics and constraints of one mode and corner in the timer
set case $env(CHECK_CASE)
set corner [lindex [split $case _] end]
set corner_name [dict get {slow SS fast FF} $corner]
foreach vt {L R SL} {
    read_liberty [file join $env(VIEW_LIBERTY) asap7sc7p5t_SEQ_${vt}VT_${corner_name}_nldm_220123.lib]
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner_name}_nldm_*.lib*]] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_verilog $views/dnr.v
link_design dnr
read_spef $views/dnr.spef
read_sdc $views/dnr_$case.sdc

report_parasitic_annotation -report_unannotated > $out/annotation_$case.txt
set file [open $out/annotation_$case.txt]
set annotation [split [read $file] \n]
close $file
report_checks -path_delay max -format full_clock_expanded -digits 2 > $out/setup_$case.txt
report_checks -path_delay min -format full_clock_expanded -digits 2 > $out/hold_$case.txt

set file [open $out/timing_$case.txt w]
puts $file "setup [format %.2f [worst_slack -max]]"
puts $file "hold [format %.2f [worst_slack -min]]"
puts $file "clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
foreach clock [all_clocks] {
    puts $file "period [get_name $clock] [format %.1f [get_property $clock period]]"
}
puts $file "macros [llength [get_cells -filter {ref_name == fakeram_256x128} *]]"
puts $file "cells [llength [get_cells *]]"
foreach port [get_ports *] {
    set loads 0
    set drivers {}
    set net [get_nets -quiet -of_objects $port]
    if {$net ne ""} {
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] eq "input"} {
                incr loads
            } else {
                lappend drivers [get_property [get_cells -of_objects $pin] ref_name]
            }
        }
    }
    puts $file "port [get_name $port] [get_property $port direction] $loads [join $drivers ,]"
}

# drivers without parasitics, with what they drive
foreach line $annotation {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
        puts $file "annotation [string map {" " _} $kind] $count"
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
        # a driver is a cell's output pin or an input port (an input that reads no logic has no wire to extract)
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set kind [get_property [get_cells -of_objects $pin] ref_name]
        } else {
            set pin [get_ports $name]
            set kind port
        }
        set loads [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]]
        puts $file "unannotated $name $kind $loads"
    }
}
close $file
