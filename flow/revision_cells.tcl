set block [ord::get_db_block]

# each revision bit's idle tie cell goes beside the one in use, so that the metal change stays short
set pairs 0
foreach inst [$block getInsts] {
    if {![regexp {^(.*\.u_rev)\.u_(high|low)$} [$inst getName] -> prefix side]} continue
    if {$side ne "high"} continue
    set high $inst
    set low [$block findInst $prefix.u_low]
    set high_loads [expr {[[$high findITerm H] getNet] eq "NULL" ? 0 : [llength [[[$high findITerm H] getNet] getITerms]] - 1}]
    set low_loads [expr {[[$low findITerm L] getNet] eq "NULL" ? 0 : [llength [[[$low findITerm L] getNet] getITerms]] - 1}]
    if {($high_loads > 0) == ($low_loads > 0)} { error "revision: $prefix has [expr {$high_loads ? "two" : "no"}] cells in use" }
    if {$high_loads > 0} { lassign [list $high $low] used idle } else { lassign [list $low $high] used idle }
    lassign [$used getLocation] x y
    $idle setLocation [expr {$x + [[$used getMaster] getWidth]}] $y
    $idle setOrient [$used getOrient]
    $idle setPlacementStatus PLACED
    incr pairs
}
if {$pairs != 12} { error "revision: $pairs tie pairs found, 12 expected" }
puts "revision: $pairs tie pairs, the idle cell of each beside the one in use"
