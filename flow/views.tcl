# usage (env): VIEW_DATABASE final database, VIEW_OUT folder, VIEW_LIBERTY folder of the sequential libraries as
# the ECO stage and sign-off time them; VIEW_STEP physical, or constraints or timing with VIEW_CASE (MODE_CORNER for
# the product, grade_MODE_CORNER for the speed grade); run from the project root
set platform /opt/orfs/flow/platforms/asap7
set out $env(VIEW_OUT)
set step $env(VIEW_STEP)

proc read_corner {corner} {
    global platform
    set corner_name [dict get {slow SS fast FF} $corner]
    foreach vt {L R SL} {
        read_liberty [file join $::env(VIEW_LIBERTY) asap7sc7p5t_SEQ_${vt}VT_${corner_name}_nldm_220123.lib]
        foreach group {INVBUF SIMPLE AO OA} {
            read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner_name}_nldm_*.lib*]] 0]
        }
    }
    read_liberty $platform/lib/NLDM/fakeram_256x128.lib
}

proc microns {value} {
    format %.3f [expr {$value / 1000.0}]
}

# the top straps as supply pins of the abstract
proc supply_pins {block layer_name} {
    set text ""
    set straps {}
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        append text "  PIN $name\n    DIRECTION INOUT ;\n    USE [$net getSigType] ;\n    PORT\n      LAYER $layer_name ;\n"
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
                lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
                append text "        RECT  [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] ;\n"
            }
        }
        append text "    END\n  END $name\n"
    }
    return [list $text [lsort -integer -index 0 $straps]]
}

# the obstruction of the strap layer between the straps, so that it does not lie over the supply pins
proc strap_gaps {straps die layer_name} {
    set text "    LAYER $layer_name ;\n"
    set x [$die xMin]
    foreach strap $straps {
        lassign $strap left right bottom top
        if {$bottom != [$die yMin] || $top != [$die yMax]} {
            error "strap at x [microns $left] on $layer_name does not run over the whole die"
        }
        if {$left > $x} {
            append text "     RECT  [microns $x] [microns [$die yMin]] [microns $left] [microns [$die yMax]] ;\n"
        }
        set x [expr {max($x, $right)}]
    }
    if {$x < [$die xMax]} {
        append text "     RECT  [microns $x] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]] ;\n"
    }
    return $text
}

# the part of the die outside the keep-out at its northeast corner
proc around_keepout {die keepout} {
    lassign $keepout left bottom
    set text "     RECT  [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns $bottom] ;\n"
    append text "     RECT  [microns [$die xMin]] [microns $bottom] [microns $left] [microns [$die yMax]] ;"
    return $text
}

# the block's own straps on a layer, cut to the keep-out
proc keepout_straps {block keepout layer_name} {
    lassign $keepout left bottom right top
    set boxes {}
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
                set x0 [expr {max([$box xMin], $left)}]
                set y0 [expr {max([$box yMin], $bottom)}]
                set x1 [expr {min([$box xMax], $right)}]
                set y1 [expr {min([$box yMax], $top)}]
                if {$x0 < $x1 && $y0 < $y1} {
                    lappend boxes [list $x0 $y0 $x1 $y1]
                }
            }
        }
    }
    set text ""
    foreach box [lsort -integer -index 1 $boxes] {
        lassign $box x0 y0 x1 y1
        append text "\n     RECT  [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;"
    }
    return $text
}

# abstract and parasitics
if {$step eq "physical"} {
    read_corner slow
    read_db $env(VIEW_DATABASE)
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set strap_layer M9

    write_abstract_lef -bloat_occupied_layers $out/dnr.lef.raw
    lassign [supply_pins $block $strap_layer] pins straps
    set file [open $out/dnr.lef.raw]
    set lef [read $file]
    close $file
    set rect {([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+)}
    if {![regexp "\n  OBS\n.*(\n    LAYER $strap_layer ;\n     RECT  $rect ;\n)" $lef -> whole x0 y0 x1 y1]
        || [microns [$die xMax]] != [format %.3f $x1] || [microns [$die yMax]] != [format %.3f $y1] || $x0 != 0 || $y0 != 0} {
        error "abstract has no obstruction of the whole die on $strap_layer to replace"
    }
    # the supply pins as written hold only the ends of the straps at the die's edge
    foreach name {VDD VSS} {
        if {![regsub "  PIN $name\n.*?  END $name\n" $lef "" lef]} {
            error "abstract has no supply pin $name"
        }
    }
    set lef [string map [list "  OBS\n" "$pins  OBS\n" $whole "\n[strap_gaps $straps $die $strap_layer]"] $lef]

    # the chip places its monitor in the keep-out and wires it on M1 to M7 under the straps that cross it, so every
    # layer below M9 is cut around it, M8 keeping its straps there. The keep-out is the routing obstruction that the
    # layout holds at the die's northeast corner.
    set keepout {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
            lappend keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set keepout [lsort -unique $keepout]
    if {[llength $keepout] != 1} {
        error "the layout has [llength $keepout] different obstructions at the northeast corner, not one keep-out"
    }
    set keepout [lindex $keepout 0]
    set cut {}
    foreach {whole layer_name x1 y1} [regexp -all -inline "\n    LAYER (\\w+) ;\n     RECT  0 0 (\\S+) (\\S+) ;" $lef] {
        if {[format %.3f $x1] != [microns [$die xMax]] || [format %.3f $y1] != [microns [$die yMax]]} {
            error "obstruction on $layer_name is not the whole die"
        }
        set text "\n    LAYER $layer_name ;\n[around_keepout $die $keepout]"
        if {$layer_name eq "M8"} {
            append text [keepout_straps $block $keepout $layer_name]
        }
        lappend cut $layer_name
        set lef [string map [list $whole $text] $lef]
    }
    foreach layer_name {M1 M2 M3 M4 M5 M6 M7 M8} {
        if {$layer_name ni $cut} {
            error "abstract has no obstruction of the whole die on $layer_name to cut around the keep-out"
        }
    }
    set file [open $out/dnr.lef w]
    puts -nonewline $file $lef
    close $file
    file delete $out/dnr.lef.raw

    # the wires extracted as sign-off extracts them
    source flow/extract_rc.tcl
    extract_rc $out/dnr.spef
    exit
}

# one mode and corner a session: a second read_sdc keeps what the first set, and a view written with several
# corners loaded takes the slow clock to output at every corner
set case $env(VIEW_CASE)
lassign [lrange [split $case _] end-1 end] mode corner
# the speed grade's views from its own constraints
set constraints [expr {[string match grade_* $case] ? "constraints/grade" : "constraints"}]
read_corner $corner
read_db $env(VIEW_DATABASE)
read_spef $out/dnr.spef
set ::clock_tree_built 1

# the port delays count from the register at the mean clock arrival, which is another one at each corner
if {$step eq "constraints"} {
    read_sdc $constraints/$mode.sdc
    write_sdc $out/dnr_$case.sdc
    exit
}

# the driving cell of the ports would be counted into every arc of the view
set ::sdc_timing_view 1
read_sdc $constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name dnr_$case -cell_name dnr $out/dnr_$case.lib
