set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# revision cells stay as synthesized, the idle tie cell of each bit too, which has no load
set revision_cells 0
foreach inst [$block getInsts] {
    if {![string match *.u_rev.u_* [$inst getName]]} continue
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} { [$iterm getNet] setDoNotTouch 1 }
    }
    incr revision_cells
}
if {$revision_cells != 24} { error "floorplan: $revision_cells revision cells, 24 expected" }

# synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# the outline is fixed in the flow settings, and only reported here
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set keepout $::env(KEEPOUT_SIZE)
set free [expr {$core_width * $core_height - $keepout * $keepout}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um (aspect %.3f), die %.3f x %.3f um (%.1f um2)" \
    $core_width $core_height [expr {$core_width / $core_height}] \
    [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0)}]]
puts [format "floorplan: utilization %.2f%% of the core less the keep-out, before taps" \
    [expr {100 * ($cell_area + $macro_area) / $free}]]
