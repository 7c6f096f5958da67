set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set fill $::env(REGION_FILL)

proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {int(round($value * $::dbu))} }

# band under the macro row
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_(lb|ps)(\d+)} [$inst getName] -> kind index]} {
        dict set macros $kind$index [$inst getBBox]
    }
}
set row_bottom [tcl::mathfunc::min {*}[lmap box [dict values $macros] { $box yMin }]]
set band_west [um [$core xMin]]
set band_east [um [$core xMax]]
set band_south [um [$core yMin]]
set band_north [expr {[um $row_bottom] - $::env(MACRO_ROWS_HALO_Y)}]
set band_height [expr {$band_north - $band_south}]
set lb_east [um [[dict get $macros lb3] xMax]]
set ps_west [um [[dict get $macros ps0] xMin]]
set ps_east [um [[dict get $macros ps7] xMax]]

# units by hierarchy, and their cell area
set units {
    front {u_core.u_input.* u_core.u_frontend.*}
    lines {u_core.u_linebuf.* u_lb?.*}
    ola {u_core.u_ola.* u_ps?.*}
    output {u_core.u_normalize.* u_core.u_outfifo.*}
    control {u_regs.* u_tap.* u_mbist.*}
}
dict for {unit patterns} $units {
    dict set members $unit {}
    dict set area $unit 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$inst getName]
    set unit ""
    dict for {candidate patterns} $units {
        foreach pattern $patterns { if {[string match $pattern $name]} { set unit $candidate } }
    }
    if {$unit eq ""} continue
    dict lappend members $unit $inst
    dict set area $unit [expr {[dict get $area $unit] + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# each box holds its unit at the fill given, along the edge or under the macros that the unit serves
proc depth {unit width} { expr {[dict get $::area $unit] / $::fill / $width} }

set lines_depth [depth lines [expr {$lb_east - $band_west}]]
set ola_depth [depth ola [expr {$ps_east - $ps_west}]]
set front_height [expr {$band_height - $lines_depth}]
set front_width [depth front $front_height]
set output_width [depth output $band_height]
set control_height [expr {$band_height * $::env(REGION_CONTROL_SHARE)}]
set control_width [depth control $control_height]
set control_west [expr {($band_west + $band_east - $control_width) / 2}]

set boxes [dict create \
    front [list $band_west $band_south [expr {$band_west + $front_width}] [expr {$band_south + $front_height}]] \
    lines [list $band_west [expr {$band_north - $lines_depth}] $lb_east $band_north] \
    ola [list $ps_west [expr {$band_north - $ola_depth}] [expr {min($ps_east, $band_east - $output_width)}] $band_north] \
    output [list [expr {$band_east - $output_width}] $band_south $band_east $band_north] \
    control [list $control_west $band_south [expr {$control_west + $control_width}] [expr {$band_south + $control_height}]]]

dict for {unit box} $boxes {
    set region [odb::dbRegion_create $block $unit]
    $region setRegionType $::env(REGION_TYPE)
    odb::dbBox_create $region {*}[lmap value $box { dbu $value }]
    set group [odb::dbGroup_create $region $unit]
    foreach inst [dict get $members $unit] { $group addInst $inst }
    lassign $box x0 y0 x1 y1
    puts [format "regions: %-8s %6d cells %8.1f um2 in %6.1f %6.1f %6.1f %6.1f (%.0f%% full)" $unit \
        [llength [dict get $members $unit]] [dict get $area $unit] $x0 $y0 $x1 $y1 \
        [expr {100 * [dict get $area $unit] / ($x1 - $x0) / ($y1 - $y0)}]]
}
