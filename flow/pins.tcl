set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc port_names {block pattern} {
    set names {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    return $names
}

# the chains' scan-out buffers are made after the first placement and are not placed yet, so the pin placer
# would take them at the core's centre; each stands on the cell that drives it until global placement
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst isPlaced]} continue
        foreach input [$inst getITerms] {
            set input_net [$input getNet]
            if {[$inst isPlaced] || ![$input isInputSignal] || $input_net eq "NULL"} continue
            foreach source [$input_net getITerms] {
                if {[$source isOutputSignal] && [[$source getInst] isPlaced]} {
                    $inst setLocation {*}[[$source getInst] getLocation]
                    $inst setPlacementStatus PLACED
                    incr moved
                    break
                }
            }
        }
    }
}
puts "pins: $moved port cells put on their drivers"

# logic band: below the macro row
set macro_bottom [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin])}]
    }
}
set band_low [expr {double([$core yMin]) / $dbu + 2}]
set band_high [expr {double($macro_bottom) / $dbu - 2}]
set keepout_low [expr {double([$die yMax]) / $dbu - $::env(KEEPOUT_SIZE) - 2}]

set pixel_in [port_names $block s_axis_*]
set pixel_out [port_names $block m_axis_*]
set others {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name ni $pixel_in && $name ni $pixel_out && [$bterm getSigType] ni {POWER GROUND}} { lappend others $name }
}

set_io_pin_constraint -pin_names $pixel_in -region [format "left:%.2f-%.2f" $band_low $band_high]
set_io_pin_constraint -pin_names $pixel_out -region [format "right:%.2f-%.2f" $band_low $keepout_low]
set_io_pin_constraint -pin_names $others -region bottom:*
