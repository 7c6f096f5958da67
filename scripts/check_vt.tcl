# usage (env): CHECK_DATABASE final database (.odb or .def); run from the project root
set platform /opt/orfs/flow/platforms/asap7
set slvt_limit 35.0
set hold_limit 10.0

set database $env(CHECK_DATABASE)
if {[file extension $database] eq ".def"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    read_lef $platform/lef/fakeram_256x128.lef
    read_def $database
} else {
    read_db $database
}

# standard cells only: macros, taps, fill and decap are left out
set cells 0
set area 0.0
set slvt 0
set hold_buffers 0
set hold_area 0.0
set hold_masters {}
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        lappend unknown $name
        continue
    }
    set cell_area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {$flavour eq "SL"} { incr slvt }
    # the hold repair names every buffer that it inserts hold followed by a number, and resizing keeps the name
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        incr hold_buffers
        set hold_area [expr {$hold_area + $cell_area}]
        dict incr hold_masters $name
    }
}

set failures 0
if {[llength $unknown]} {
    puts "FAIL [llength $unknown] core cells of no threshold flavour, e.g. [lrange [lsort -unique $unknown] 0 4]"
    incr failures
}
if {$cells == 0} {
    puts "FAIL no standard cells in $database"
    exit 1
}

set slvt_share [expr {100.0 * $slvt / $cells}]
set hold_share [expr {100.0 * $hold_area / $area}]
puts [format "%-22s %10s %10s %8s %8s" measure count "area um2" share limit]
puts [format "%-22s %10d %10.1f %8s %8s" "standard cells" $cells $area "" ""]
puts [format "%-22s %10d %10s %7.2f%% %7.1f%%" "SLVT cells" $slvt "" $slvt_share $slvt_limit]
puts [format "%-22s %10d %10.1f %7.2f%% %7.1f%%" "hold buffers" $hold_buffers $hold_area $hold_share $hold_limit]
dict for {master count} $hold_masters { puts "  $master $count" }

if {$slvt_share > $slvt_limit} {
    puts "FAIL SLVT share [format %.2f $slvt_share]% is over $slvt_limit%"
    incr failures
}
if {$hold_share >= $hold_limit} {
    puts "FAIL hold buffers take [format %.2f $hold_share]% of cell area, not under $hold_limit%"
    incr failures
}
if {$failures} { exit 1 }
puts "PASS threshold and hold-buffer shares of $database"
