# usage: openroad -exit scripts/check_floorplan.tcl (env FLOORPLAN_DEF, FLOW_CONFIG)
set platform /opt/orfs/flow/platforms/asap7
set def $env(FLOORPLAN_DEF)
set config $env(FLOW_CONFIG)

set settings {}
set channel [open $config]
foreach line [split [read $channel] \n] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*\S)\s*$} $line -> name value]} { dict set settings $name $value }
}
close $channel
foreach name {FLOORPLAN_UTILIZATION KEEPOUT_SIZE MACRO_CHANNEL MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![dict exists $settings $name]} { error "$config sets no $name" }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x128.lef
read_def $def

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
# rows are cut under the macros and the keep-out, so the core is the die less the margin of the first row
set first_row [lindex [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} [$block getRows]] 0]
set margin_x [expr {[[$first_row getBBox] xMin] - [$die xMin]}]
set margin_y [expr {[[$first_row getBBox] yMin] - [$die yMin]}]
set core [odb::Rect]
$core init [expr {[$die xMin] + $margin_x}] [expr {[$die yMin] + $margin_y}] [expr {[$die xMax] - $margin_x}] [expr {[$die yMax] - $margin_y}]
set failures 0
proc fail {text} { upvar #0 failures failures; incr failures; puts "FAIL $text" }
proc pass {text} { puts "ok   $text" }
proc um {value} { upvar #0 dbu dbu; format %.3f [expr {double($value) / $dbu}] }
proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# keep-out
set size [expr {int(round([dict get $settings KEEPOUT_SIZE] * $dbu))}]
set kx0 [expr {[$die xMax] - $size}]
set ky0 [expr {[$die yMax] - $size}]
set kx1 [$die xMax]
set ky1 [$die yMax]
set inside {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $kx0 $ky0 $kx1 $ky1]} { lappend inside [$inst getName] }
}
if {[llength $inside]} {
    fail "keep-out holds [llength $inside] instances, such as [lindex $inside 0]"
} else {
    pass "keep-out holds no instance"
}
set routing_layers {M1 M2 M3 M4 M5 M6 M7}
set shapes 0
set routed 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set layers [lmap layer [list [[$box getBlockVia] getBottomLayer] [[$box getBlockVia] getTopLayer]] { $layer getName }]
            } else {
                set layers [list [[$box getTechLayer] getName]]
            }
            if {[llength [lmap layer $layers { expr {$layer in $routing_layers ? 1 : [continue]} }]] == 0} continue
            if {[overlaps $box $kx0 $ky0 $kx1 $ky1]} { incr shapes }
        }
    }
    if {[$net getWire] ne "NULL"} { incr routed }
}
if {$shapes} { fail "keep-out holds $shapes supply shapes on M1 to M7" } else { pass "keep-out holds no supply shape on M1 to M7" }
# signal wires come with routing, which this check does not read yet
if {$routed} { fail "$routed nets are routed, and their wires are not checked here" }
set blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} { set blocked 1 }
}
if {$blocked} { pass "keep-out has a placement blockage" } else { fail "keep-out has no placement blockage" }
set obstructed {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
        lappend obstructed [[$box getTechLayer] getName]
    }
}
set missing [lmap layer $routing_layers { expr {$layer in $obstructed ? [continue] : $layer} }]
if {[llength $missing]} { fail "keep-out has no routing blockage on $missing" } else { pass "keep-out has routing blockages on M1 to M7" }

# utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set keepout_core [expr {double(max(0, [$core xMax] - $kx0)) * max(0, [$core yMax] - $ky0)}]
set utilization [expr {($cell_area + $macro_area) / ($core_area - $keepout_core)}]
set target [dict get $settings FLOORPLAN_UTILIZATION]
set text [format "utilization %.1f%% (floorplan target %.0f%%, placement may add 8 points)" [expr {100 * $utilization}] [expr {100 * $target}]]
if {$utilization < $target - 0.02 || $utilization > $target + 0.08} { fail $text } else { pass $text }
set aspect [expr {double([$core dx]) / [$core dy]}]
set text [format "core %s x %s um, aspect %.2f" [um [$core dx]] [um [$core dy]] $aspect]
if {$aspect < 1.5 || $aspect > 2.1} { fail $text } else { pass $text }

# macro row
set names {}
foreach inst [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $macros] {
    regexp {u_(lb|ps)(\d+)} [$inst getName] -> kind index
    lappend names [string toupper $kind]$index
    lappend row $inst
}
set expected {LB0 LB1 LB2 LB3 PS0 PS1 PS2 PS3 PS4 PS5 PS6 PS7}
if {$names ne $expected} { fail "macro order $names" } else { pass "macro order west to east $names" }
set channel_width [dict get $settings MACRO_CHANNEL]
set index 0
set previous ""
foreach inst $row {
    set box [$inst getBBox]
    set want [expr {$index % 2 ? "MX" : "R180"}]
    if {[$inst getOrient] ne $want} { fail "[$inst getName] is [$inst getOrient], not $want" }
    if {[$box yMax] > [$core yMax] || [$box yMax] < [$core yMax] - 0.1 * $dbu} { fail "[$inst getName] top at [um [$box yMax]], core top at [um [$core yMax]]" }
    if {$index == 0 && [$box xMin] != [$core xMin]} { fail "[$inst getName] west edge at [um [$box xMin]], core at [um [$core xMin]]" }
    if {$previous ne ""} {
        set gap [expr {double([$box xMin] - [[$previous getBBox] xMax]) / $dbu}]
        if {$index % 2} {
            if {abs($gap - $channel_width) > 0.5} { fail "pin channel before [$inst getName] is $gap um" }
        } elseif {$gap != 0} {
            fail "pairs do not abut before [$inst getName] (gap $gap um)"
        }
    }
    set previous $inst
    incr index
}
set row_end [[$previous getBBox] xMax]
if {$row_end > $kx0} { fail "macro row ends at [um $row_end], inside the keep-out" }
pass "macro row from [um [[[lindex $row 0] getBBox] xMin]] to [um $row_end] um checked for orientation, edges and channels"

# pins
set macro_bottom [tcl::mathfunc::min {*}[lmap inst $row { [$inst getBBox] yMin }]]
set min_layer [[$tech findLayer [dict get $settings MIN_ROUTING_LAYER]] getRoutingLevel]
set max_layer [[$tech findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel]
set misplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} { fail "$name has no pin"; continue }
    foreach bpin $pins {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[string match s_axis_* $name]} {
                set good [expr {$x <= [$die xMin] + $dbu && $y < $macro_bottom}]
            } elseif {[string match m_axis_* $name]} {
                set good [expr {$x >= [$die xMax] - $dbu && $y < $ky0}]
            } else {
                set good [expr {$y <= [$die yMin] + $dbu}]
            }
            if {$level < $min_layer || $level > $max_layer} { set good 0 }
            if {!$good} {
                incr misplaced
                if {$misplaced <= 5} { fail "pin $name at ([um $x], [um $y]) on [[$box getTechLayer] getName]" }
            }
        }
    }
}
if {$misplaced} { fail "$misplaced pins off their side or layers" } else { pass "pins on their sides, within the logic band and below the keep-out" }

# routing layers of the flow
if {[dict get $settings MIN_ROUTING_LAYER] ne "M2" || [dict get $settings MAX_ROUTING_LAYER] ne "M7"} {
    fail "signal layers [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], not M2 to M7"
} else {
    pass "signal layers M2 to M7"
}

if {$failures} {
    puts "check-floorplan: $failures failures"
    exit 1
}
puts "check-floorplan: passed"
