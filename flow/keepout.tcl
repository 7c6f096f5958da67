set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set size [expr {int(round($::env(KEEPOUT_SIZE) * $dbu))}]
set x0 [expr {[$die xMax] - $size}]
set y0 [expr {[$die yMax] - $size}]
set x1 [$die xMax]
set y1 [$die yMax]

odb::dbBlockage_create $block $x0 $y0 $x1 $y1
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
}

# rows that reach the keep-out are cut short, so that no rail or tap is drawn there
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box xMax] <= $x0} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set count [expr {($x0 - [$box xMin]) / $site_width}]
    lassign [$row getOrigin] origin_x origin_y
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$count > 0} {
        odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $count $site_width
    }
}
