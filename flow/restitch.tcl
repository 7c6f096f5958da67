# Within each run of scan flops that feed one another directly, the flops are put in the order of their leaf clock
# nets, so that a hop seldom crosses from one leaf of the tree to another and needs no hold delay. A run keeps its
# flops, its first scan input and its last flop, so the chains keep their length, ends and lockup latches.
set block [ord::get_db_block]

proc is_scan_flop {inst} { string match SDFH* [[$inst getMaster] getName] }
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# the next flop of each flop along the chains
set next {}
set following {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} continue
    set driver [net_driver $net]
    if {$driver eq "" || $driver eq $inst || ![is_scan_flop $driver]} continue
    dict set next [$driver getName] $inst
    dict set following [$inst getName] 1
}

set runs 0
set hops_before 0
set hops_after 0
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst] || [dict exists $following [$inst getName]]} continue
    set run [list $inst]
    while {[dict exists $next [[lindex $run end] getName]]} {
        lappend run [dict get $next [[lindex $run end] getName]]
    }
    if {[llength $run] < 3} continue
    incr runs

    # leaves in the order the run first meets them, the last flop's leaf last
    set last [lindex $run end]
    set leaf_of {}
    set leaves {}
    foreach flop $run {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        dict set leaf_of [$flop getName] $leaf
        if {$leaf ni $leaves} { lappend leaves $leaf }
    }
    set last_leaf [dict get $leaf_of [$last getName]]
    set leaves [concat [lsearch -all -inline -exact -not $leaves $last_leaf] [list $last_leaf]]
    set order {}
    foreach leaf $leaves {
        foreach flop [lrange $run 0 end-1] {
            if {[dict get $leaf_of [$flop getName]] eq $leaf} { lappend order $flop }
        }
    }
    lappend order $last

    for {set index 1} {$index < [llength $run]} {incr index} {
        set before [dict get $leaf_of [[lindex $run $index-1] getName]]
        if {$before ne [dict get $leaf_of [[lindex $run $index] getName]]} { incr hops_before }
        set before [dict get $leaf_of [[lindex $order $index-1] getName]]
        if {$before ne [dict get $leaf_of [[lindex $order $index] getName]]} { incr hops_after }
    }

    # the run's scan input goes to its new first flop, and each flop shifts into the next
    set source [[[lindex $run 0] findITerm SI] getNet]
    foreach flop $run { [$flop findITerm SI] disconnect }
    set net $source
    foreach flop $order {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
    }
}
puts "restitch: $runs runs of scan flops, hops between leaf clock nets $hops_before before and $hops_after after"
