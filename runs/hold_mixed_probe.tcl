# Probe of the hold cells that drive a scan input together with functional pins: for each such cell, the worst hold
# slack through each of its functional loads in one mode at FF, and the cell's own delay on that path. A load whose
# slack less that delay stays at or above zero met hold without the cell. Run by the layout tool from the project
# root, one thread, one mode a session, with the settings of runs/probe_session.tcl and PROBE_MODE (func, mbist,
# shift or capture).
# It prints one line a functional load: "load CELL PIN slack DELAY"; runs/layout_rework.rst quotes the counts.
source runs/probe_session.tcl
probe_session FF $env(PROBE_MODE)
set_propagated_clock [all_clocks]

set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^hold[0-9]+$} $name]} continue
    set output [lindex [lmap term [$inst getITerms] {
        expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
    if {$output eq "" || [set net [$output getNet]] eq "NULL"} continue
    set scan 0
    set functional {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set load [[$term getInst] getName]
        if {[$term getMTerm] ne "NULL" && [[$term getMTerm] getName] eq "SI"} { set scan 1; continue }
        if {[regexp {^hold[0-9]+$} $load]} continue
        lappend functional "$load/[[$term getMTerm] getName]"
    }
    if {!$scan || ![llength $functional]} continue
    incr cells
    set out_pin "$name/[[$output getMTerm] getName]"
    foreach pin $functional {
        set report [with_output_to_variable text {
            report_checks -path_delay min -through [get_pins $pin] -digits 4
        }]
        if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
            puts "load $name $pin unconstrained -"
            continue
        }
        if {![regexp "(-?\[0-9.\]+)\\s+-?\[0-9.\]+ \[v^\] [string map {[ \\[ ] \\] . \\. $ \\$} $out_pin] " $text -> delay]} {
            error "no line of $out_pin in the path through $pin"
        }
        puts "load $name $pin $slack $delay"
    }
}
puts "cells $cells"
