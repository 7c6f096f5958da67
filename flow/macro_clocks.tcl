set db [ord::get_db]
set block [ord::get_db_block]

proc is_register_clock {iterm} {
    set master [[$iterm getInst] getMaster]
    expr {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDFH|DFF)} [$master getName]]}
}

# a leaf buffer counts if buffers alone lead from the clock port to it
proc ungated_from {net port depth} {
    if {$depth > 20} { return 0 }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} { return 1 }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
        return [ungated_from [[$inst findITerm A] getNet] $port [expr {$depth + 1}]]
    }
    return 0
}

# leaf buffers of each clock port, with the place of their output
set leaves {}
foreach entry $::macro_clock_pins {
    lassign $entry macro net
    set port [[lindex [$net getBTerms] 0] getName]
    if {[dict exists $leaves $port]} continue
    set found {}
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL"} continue
        set registers 0
        foreach iterm [$out getITerms] { if {[is_register_clock $iterm]} { incr registers } }
        if {$registers == 0} continue
        if {![ungated_from [[$inst findITerm A] getNet] $port 0]} continue
        lappend found [list $inst {*}[[$inst findITerm Y] getAvgXY]]
    }
    if {![llength $found]} { error "macro_clocks: no leaf buffer of $port drives registers" }
    dict set leaves $port $found
}

# each macro gets its own copy of the nearest leaf buffer, driven from the same branch, so it is clocked with the
# registers around it
set count 0
foreach entry $::macro_clock_pins {
    lassign $entry macro net
    set port [[lindex [$net getBTerms] 0] getName]
    set pin [$macro findITerm clk]
    lassign [$pin getAvgXY] found_pin x y
    set best ""
    set best_distance 0
    foreach leaf [dict get $leaves $port] {
        lassign $leaf inst found_leaf leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    set name [regsub -all {[.]} [$macro getName] _]
    set buffer [odb::dbInst_create $block [$best getMaster] ${name}_clock_buffer]
    $buffer setLocation $x [expr {$y - 2 * [[$best getMaster] getHeight]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    set leaf_net [odb::dbNet_create $block ${name}_clock]
    $leaf_net setSigType CLOCK
    [$buffer findITerm Y] connect $leaf_net
    $pin connect $leaf_net
    incr count
    puts [format "macro_clocks: %s from a copy of %s, %.1f um away" [$macro getName] [$best getName] \
        [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}
global_connect
puts "macro_clocks: $count macro clock pins on the register tree"
