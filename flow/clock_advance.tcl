# The registers named here launch the worst paths of the pool and trail the registers that capture them by about
# 60 ps, while the paths into them keep over 100 ps. Below their clock gate, the level of buffers that drives
# other buffers only is taken out, so that their leaves hang one level higher.
set block [ord::get_db_block]

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
proc is_clock_buffer {inst} { expr {$inst ne "" && [string match BUF* [[$inst getMaster] getName]]} }
proc drives_buffers_only {inst} {
    set loads [lsearch -all -inline -not [[[$inst findITerm Y] getNet] getITerms] [$inst findITerm Y]]
    expr {[llength $loads] && [llength [lmap load $loads { expr {[is_clock_buffer [$load getInst]] && [[$load getMTerm] getName] eq "A" ? [continue] : $load} }]] == 0}
}

# buffers on the registers' clock paths, up to the gate
set path_buffers {}
set gates {}
set registers 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set match 0
    foreach pattern $::env(CLOCK_EARLY_REGISTERS) { if {[string match $pattern $name]} { set match 1 } }
    if {!$match} continue
    incr registers
    set driver [clock_driver [[$inst findITerm CLK] getNet]]
    while {[is_clock_buffer $driver]} {
        dict set path_buffers [$driver getName] $driver
        set driver [clock_driver [[$driver findITerm A] getNet]]
    }
    if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} { dict set gates [$driver getName] $driver }
}

# a buffer whose loads are buffers that drive buffers, and whose own driver is a buffer
set removed 0
dict for {name buffer} $path_buffers {
    if {![drives_buffers_only $buffer] || ![is_clock_buffer [clock_driver [[$buffer findITerm A] getNet]]]} continue
    set loads [lsearch -all -inline -not [[[$buffer findITerm Y] getNet] getITerms] [$buffer findITerm Y]]
    if {[llength [lmap load $loads { expr {[drives_buffers_only [$load getInst]] ? $load : [continue]} }]] != [llength $loads]} continue
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach load $loads {
        $load disconnect
        $load connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
}
# Their clock gates also take the clock from CLOCK_EARLY_GATE_LEVELS tree levels higher. A buffer left without
# loads goes, and so does the buffer above it if that one is left without loads in turn.
set raised 0
dict for {name gate} $gates {
    set clock [$gate findITerm CLK]
    set old [$clock getNet]
    set net $old
    for {set level 0} {$level < $::env(CLOCK_EARLY_GATE_LEVELS)} {incr level} {
        set driver [clock_driver $net]
        if {![is_clock_buffer $driver]} break
        set net [[$driver findITerm A] getNet]
    }
    if {$net eq $old} continue
    $clock disconnect
    $clock connect $net
    incr raised
    while {[llength [$old getITerms]] == 1} {
        set driver [clock_driver $old]
        if {![is_clock_buffer $driver]} break
        set above [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
        set old $above
    }
}

if {!$registers} { error "clock_advance: no register matches $::env(CLOCK_EARLY_REGISTERS)" }
puts "clock_advance: $registers registers, $removed clock buffers taken out above their leaves, [dict size $gates] clock gates, $raised raised by $::env(CLOCK_EARLY_GATE_LEVELS) levels"
