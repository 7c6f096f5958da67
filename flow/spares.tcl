set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cluster contents: two rows, each type with its master
set spare_rows {
    {sdfh SDFHx1 sdfh SDFHx1 fa FAx1 xor2 XOR2x2 xnor2 XNOR2x2 ao22 AO22x1}
    {inv INVx2 inv INVx2 nand2 NAND2x1 nand2 NAND2x1 nor2 NOR2x1 nor2 NOR2x1 aoi21 AOI21x1 oai21 OAI21x1
     aoi22 AOI22x1 oai22 OAI22x1 buf BUFx4f tie TIELOx1 tie TIELOx1 tie TIELOx1 tie TIELOx1}
}
# the tie cell that holds each type's inputs, at most 14 pins a tie
set tie_of {sdfh 0 fa 1 xor2 1 xnor2 1 ao22 1 inv 2 nand2 2 nor2 2 buf 2 aoi21 3 oai21 3 aoi22 3 oai22 3}

# grid over the band: rows of clusters from the band's lower to its upper edge, every other row shifted by half a
# pitch, so that no cell is more than the cover distance (Manhattan) from a cluster's centre
set grid_rows $::env(SPARE_GRID_ROWS)
set grid_pitch [expr {round($::env(SPARE_GRID_PITCH) * $dbu)}]
set band_top [expr {round($::env(SPARE_BAND_TOP) * $dbu)}]

# free row pieces of the band, less fixed cells (taps and end caps)
set row_list {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $band_top} continue
    lappend row_list [list [$box yMin] [$box xMin] [$box xMax] $row]
}
set row_list [lsort -integer -index 0 $row_list]
set site_width [[[lindex [lindex $row_list 0] 3] getSite] getWidth]
set row_height [[[lindex [lindex $row_list 0] 3] getSite] getHeight]
set used {}
foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend used [$box yMin] [list [$box xMin] [$box xMax]]
}
set band_x0 [tcl::mathfunc::min {*}[lmap entry $row_list {lindex $entry 1}]]
set band_x1 [tcl::mathfunc::max {*}[lmap entry $row_list {lindex $entry 2}]]
set band_y0 [lindex [lindex $row_list 0] 0]
set band_y1 [expr {[lindex [lindex $row_list end] 0] + $row_height}]

# the free start nearest to x for a run of this width in the row piece at y, or "" when there is none
proc free_start {y x width} {
    upvar 1 row_list row_list used used site_width site_width
    set best ""
    foreach entry $row_list {
        lassign $entry row_y row_x0 row_x1
        if {$row_y != $y} continue
        set taken [expr {[dict exists $used $y] ? [dict get $used $y] : {}}]
        for {set step 0} {$step < 400} {incr step} {
            foreach sign {1 -1} {
                set start [expr {$row_x0 + (($x - $width / 2 - $row_x0) / $site_width + $sign * $step) * $site_width}]
                if {$start < $row_x0 || $start + $width > $row_x1} continue
                set clear 1
                foreach span $taken {
                    if {$start < [lindex $span 1] && $start + $width > [lindex $span 0]} { set clear 0; break }
                }
                if {$clear && ($best eq "" || abs($start + $width / 2 - $x) < abs($best + $width / 2 - $x))} {
                    set best $start
                }
            }
            if {$best ne ""} break
        }
    }
    return $best
}

set clusters 0
set spare_count 0
set spare_area 0
set row_pitch [expr {double($band_y1 - $band_y0 - $row_height) / ($grid_rows - 1)}]
for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
    set centre_y [expr {$band_y0 + $row_height + round($grid_row * $row_pitch)}]
    set centre_y [expr {min(max($centre_y, $band_y0 + $row_height), $band_y1 - $row_height)}]
    set offset [expr {$grid_row % 2 ? $grid_pitch / 2 : 0}]
    set centres {}
    for {set x [expr {$band_x0 + $offset}]} {$x <= $band_x1} {incr x $grid_pitch} { lappend centres $x }
    if {$band_x1 - [lindex $centres end] > $grid_pitch / 4} { lappend centres $band_x1 }

    foreach centre_x $centres {
        # the two cell rows whose shared edge is nearest the grid point
        set edge [expr {$band_y0 + round(double($centre_y - $band_y0) / $row_height) * $row_height}]
        set edge [expr {min(max($edge, $band_y0 + $row_height), $band_y1 - $row_height)}]
        set name [format spare_c%03d $clusters]
        set placed {}
        foreach cells $spare_rows y [list $edge [expr {$edge - $row_height}]] {
            set width 0
            foreach {type master} $cells {
                incr width [[$db findMaster ${master}_ASAP7_75t_L] getWidth]
            }
            set start [free_start $y $centre_x $width]
            if {$start eq ""} { error "spares: no room for $name at ([expr {$centre_x / $dbu}], [expr {$y / $dbu}])" }
            dict lappend used $y [list $start [expr {$start + $width}]]
            lappend placed [list $y $start $cells]
        }

        # cells in place, held, each type numbered within its cluster
        set count {}
        set cluster_cells {}
        set ties {}
        set members {}
        foreach entry $placed {
            lassign $entry y x cells
            set orient [[lindex [lindex $row_list [lsearch -integer -index 0 $row_list $y]] 3] getOrient]
            foreach {type master} $cells {
                set index [expr {[dict exists $count $type] ? [dict get $count $type] : 0}]
                dict set count $type [expr {$index + 1}]
                set inst [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_L] ${name}_${type}_$index]
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                lappend cluster_cells $inst
                incr x [[$inst getMaster] getWidth]
                if {$type eq "tie"} {
                    set net [odb::dbNet_create $block ${name}_tie_$index]
                    [$inst findITerm L] connect $net
                    lappend ties $net
                } else {
                    lappend members [list $type $inst]
                }
                incr spare_count
                set spare_area [expr {$spare_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
            }
        }

        # every input held low, outputs open
        foreach entry $members {
            lassign $entry type inst
            set net [lindex $ties [dict get $tie_of $type]]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                $iterm connect $net
            }
        }
        foreach item [concat $cluster_cells $ties] { $item setDoNotTouch 1 }
        incr clusters
    }
}
global_connect

puts [format "spares: %d clusters, %d cells, %.1f um2 with their tie cells" $clusters $spare_count \
    [expr {$spare_area / $dbu / $dbu}]]
