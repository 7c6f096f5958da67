set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $::env(PLACE_SITE)]
    if {$found ne "NULL"} { set site $found }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

# synthesized area
set cell_area 0.0
set macro_area 0.0
set macro_width 0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        set macro_width [expr {$macro_width + double([$master getWidth]) / $dbu}]
        incr macro_count
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]

# core at the target utilization, the keep-out left out of the free area
set utilization $::env(FLOORPLAN_UTILIZATION)
set aspect $::env(CORE_ASPECT_RATIO)
set keepout $::env(KEEPOUT_SIZE)
set margin [expr {4 * $row_height}]
set tap_total 0.0
for {set pass 0} {$pass < 3} {incr pass} {
    set core_area [expr {($cell_area + $tap_total + $macro_area) / $utilization + $keepout * $keepout}]
    set core_height [expr {sqrt($core_area / $aspect)}]
    set core_width [expr {$aspect * $core_height}]
    set rows [expr {int($core_height / $row_height)}]
    set tap_total [expr {$rows * ($core_width / 25.0 + 2) * $tap_area}]
}

# the macro row and its pin channels must end at least 10 um short of the keep-out
set row_length [expr {$macro_width + $macro_count / 2 * $::env(MACRO_CHANNEL)}]
set least_width [expr {$row_length + 10 + $keepout}]
if {$core_width < $least_width} {
    puts "floorplan: core widened from [format %.1f $core_width] to [format %.1f $least_width] um for the macro row"
    set core_width $least_width
    set core_height [expr {$core_area / $core_width}]
}

set rows [expr {int(ceil($core_height / $row_height))}]
set sites [expr {int(ceil($core_width / $site_width))}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "floorplan: cells %.1f um2, macros %.1f um2 (%d), taps about %.1f um2" $cell_area $macro_area $macro_count $tap_total]
puts [format "floorplan: core %.3f x %.3f um (%d rows, %d sites), die %.3f x %.3f um" \
    $core_width $core_height $rows $sites $die_width $die_height]
puts [format "floorplan: utilization %.1f%% of the core less the keep-out" \
    [expr {100 * ($cell_area + $tap_total + $macro_area) / ($core_width * $core_height - $keepout * $keepout)}]]
