set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set channel $::env(MACRO_CHANNEL)

# line buffer banks west of the partial-sum banks
set order {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {u_(lb|ps)(\d+)} [$inst getName] -> kind index]} {
        error "macros: no place in the row for [$inst getName]"
    }
    lappend order [list [expr {$kind eq "lb" ? $index : 4 + $index}] $inst]
}
set order [lmap entry [lsort -integer -index 0 $order] { lindex $entry 1 }]

# face-to-face pairs share a pin channel, pairs abut back to back
set x [expr {double([$core xMin]) / $dbu}]
set top [expr {double([$core yMax]) / $dbu}]
set channels {}
foreach {left right} $order {
    set width [expr {double([[$left getMaster] getWidth]) / $dbu}]
    set height [expr {double([[$left getMaster] getHeight]) / $dbu}]
    set y [expr {$top - $height}]
    place_macro -macro_name [$left getName] -location [list $x $y] -orientation R180
    set x_right [expr {$x + $width + $channel}]
    place_macro -macro_name [$right getName] -location [list $x_right $y] -orientation MX
    lappend channels [list [expr {$x + $width}] $y $x_right $top]
    set x [expr {$x_right + $width}]
}
# place_macro puts the pins on the M4 tracks, which can lift a macro past the core's top edge
set top_dbu [$core yMax]
foreach inst $order {
    set box [$inst getBBox]
    if {[$box yMax] > $top_dbu} {
        set pitch [expr {48.0 / 1000}]
        set lift [expr {double([$box yMax] - $top_dbu) / $dbu}]
        set y [expr {double([$box yMin]) / $dbu - $pitch * ceil($lift / $pitch)}]
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list [expr {double([$box xMin]) / $dbu}] $y] \
            -orientation [$inst getOrient]
    }
    $inst setPlacementStatus FIRM
}

# row end against the keep-out
foreach inst $order {
    set box [$inst getBBox]
    lappend edges [$box xMin] [$box xMax]
}
set row_end [tcl::mathfunc::max {*}$edges]

# the last macro's east edge has no pins, so the row may come as close to the keep-out as its halo
set keepout_x [expr {[[$block getDieArea] xMax] - int(round($::env(KEEPOUT_SIZE) * $dbu))}]
set clearance [expr {double($keepout_x - $row_end) / $dbu}]
if {$clearance < $::env(MACRO_ROWS_HALO_X)} {
    error "macros: the row ends [format %.3f $clearance] um short of the keep-out, less than its halo"
}

# no rows or taps fit a channel, so cells are kept out of them
set bottom [tcl::mathfunc::min {*}[lmap inst $order { [$inst getBBox] yMin }]]
set gaps {}
foreach box $channels {
    lassign $box x0 y0 x1 y1
    lappend gaps [list [expr {int(round($x0 * $dbu))}] $bottom [expr {int(round($x1 * $dbu))}] [$core yMax]]
}

# east of the row the logic would sit far from the band and draw the read data of every macro along the row, so
# the rows there are cut at the row's end and the area is blocked
lappend gaps [list $row_end $bottom [$core xMax] [$core yMax]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $bottom || [$box xMax] <= $row_end} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set count [expr {($row_end - [$box xMin]) / $site_width}]
    lassign [$row getOrigin] origin_x origin_y
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$count > 0} {
        odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $count $site_width
    }
}
foreach gap $gaps {
    odb::dbBlockage_create $block {*}$gap
}
puts "macros: row of [llength $order] from x [format %.3f [expr {double([$core xMin]) / $dbu}]] to\
 [format %.3f [expr {double($row_end) / $dbu}]] um, [format %.3f $clearance] um short of the keep-out,\
 [llength $gaps] blocked gaps"

source flow/regions.tcl
