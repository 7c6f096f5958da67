# Hold repair pads a whole net when a scan hop on it needs delay, so functional pins on the same net get the delay
# too. Each functional pin that keeps the hold margin without it goes back onto the hold cell's input net, judged by
# the timer in every mode and corner that the session has loaded.
if {[info exists ::env(ECO_ROUND)]} {
    set hold_margin $::env(ECO_HOLD_MARGIN)
    set setup_margin $::env(ECO_SETUP_MARGIN)
} else {
    set hold_margin $::env(HOLD_SLACK_MARGIN)
    set setup_margin $::env(SETUP_SLACK_MARGIN)
}

# cells named by the hold repair whose output feeds a scan input and functional pins
proc scan_hold_mixed {block} {
    set cells {}
    foreach inst [$block getInsts] {
        if {![string match hold* [$inst getName]]} continue
        set input ""
        set output ""
        foreach term [$inst getITerms] {
            if {[$term isInputSignal]} { set input $term }
            if {[$term isOutputSignal]} { set output $term }
        }
        if {$input eq "" || $output eq "" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} continue
        set scan 0
        set functional {}
        foreach term [[$output getNet] getITerms] {
            if {![$term isInputSignal]} continue
            if {[[$term getMTerm] getName] eq "SI"} {
                set scan 1
            } elseif {![string match hold* [[$term getInst] getName]]} {
                lappend functional $term
            }
        }
        if {$scan && [llength $functional]} { lappend cells [list $inst $input $output $functional] }
    }
    return $cells
}

proc scan_hold_pin {term} {
    get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# an unconstrained pin has no finite slack and no need
proc scan_hold_slack {term type} {
    set slack [get_property [scan_hold_pin $term] slack_$type]
    expr {[string is double -strict $slack] ? $slack : 1e30}
}

proc scan_hold_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return ""
}

# every functional load is moved or left for one reason, and the cells still mixed are those not cleared
proc scan_hold_check {examined cleared remaining loads counts moved_terms hold_margin} {
    if {$loads != [tcl::mathop::+ {*}$counts]} {
        error "scan_hold_split: $loads functional loads, but moved and left add up to [tcl::mathop::+ {*}$counts]"
    }
    if {$remaining != $examined - $cleared} {
        error "scan_hold_split: $remaining hold cells still mixed, expected $examined examined less $cleared cleared"
    }
    foreach term $moved_terms {
        set slack [scan_hold_slack $term min]
        if {$slack < $hold_margin} {
            error "scan_hold_split: moved load [get_full_name [scan_hold_pin $term]] has hold slack $slack,\
 under the margin of $hold_margin"
        }
    }
}

set block [ord::get_db_block]
set cells [scan_hold_mixed $block]
set loads 0
set untouchable 0
set behind_scan 0
set moves {}
foreach cell $cells {
    lassign $cell inst input output functional
    set source [$input getNet]
    set target [$output getNet]
    incr loads [llength $functional]

    # dont_touch covers the spare and revision cells and their nets
    if {[$inst isDoNotTouch] || [$source isDoNotTouch] || [$target isDoNotTouch] || [$source isSpecial]} {
        incr untouchable [llength $functional]
        continue
    }
    set driver [scan_hold_driver $source]

    # a load moved behind another hold cell that feeds a scan input would only make that cell mixed
    if {$driver ne "" && [string match hold* [[$driver getInst] getName]]} {
        set scan_source 0
        foreach term [$source getITerms] {
            if {[$term isInputSignal] && [[$term getMTerm] getName] eq "SI"} { set scan_source 1 }
        }
        if {$scan_source} {
            incr behind_scan [llength $functional]
            continue
        }
    }

    set movable {}
    foreach term $functional {
        if {[[$term getInst] isDoNotTouch]} {
            incr untouchable
        } else {
            lappend movable $term
        }
    }
    if {![llength $movable]} continue
    set kept {}
    foreach term [$target getITerms] {
        if {[$term isInputSignal] && $term ni $movable} { lappend kept $term [scan_hold_slack $term min] }
    }
    set driver_slack [expr {$driver eq "" ? 1e30 : [scan_hold_slack $driver max]}]
    dict set moves [$inst getName] [list $source $target $movable $kept $driver $driver_slack]
}

# every candidate moves at once, then the timer takes back what it refuses
dict for {name move} $moves {
    lassign $move source target movable
    foreach term $movable {
        $term disconnect
        $term connect $source
    }
}

set needed 0
set refused 0
for {set pass 1} {$pass <= 5} {incr pass} {
    set changes 0

    # a moved pin under the hold margin needs the delay
    dict for {name move} $moves {
        lassign $move source target movable kept driver driver_slack
        set still {}
        foreach term $movable {
            if {[scan_hold_slack $term min] < $hold_margin} {
                $term disconnect
                $term connect $target
                incr needed
                incr changes
            } else {
                lappend still $term
            }
        }
        dict set moves $name [lreplace $move 2 2 $still]
    }

    # the cell, with less load, must keep the scan input and its other loads in hold, and the heavier input net
    # must keep its setup
    dict for {name move} $moves {
        lassign $move source target movable kept driver driver_slack
        if {![llength $movable]} continue
        set refuse 0
        foreach {term slack} $kept {
            if {[scan_hold_slack $term min] < min($slack, $hold_margin)} { set refuse 1 }
        }
        if {$driver ne "" && [scan_hold_slack $driver max] < min($driver_slack, $setup_margin)} { set refuse 1 }
        if {!$refuse} continue
        foreach term $movable {
            $term disconnect
            $term connect $target
        }
        dict set moves $name [lreplace $move 2 2 {}]
        incr refused [llength $movable]
        incr changes
    }
    if {!$changes} break
}

set moved 0
set cleared 0
set moved_terms {}
foreach cell $cells {
    lassign $cell inst input output functional
    set count 0
    if {[dict exists $moves [$inst getName]]} {
        set count [llength [lindex [dict get $moves [$inst getName]] 2]]
        lappend moved_terms {*}[lindex [dict get $moves [$inst getName]] 2]
    }
    incr moved $count
    if {$count == [llength $functional]} { incr cleared }
}
set remaining [scan_hold_mixed $block]
puts "scan_hold_split: [llength $cells] hold cells examined with $loads functional loads, $moved loads moved,\
 $cleared cells left on the scan branch alone, [llength $remaining] still mixed"
puts "scan_hold_split: loads left $needed needing the delay, $refused for the scan input, other loads or setup,\
 $untouchable dont_touch, $behind_scan behind a hold cell that feeds a scan input"
scan_hold_check [llength $cells] $cleared [llength $remaining] $loads \
    [list $moved $needed $refused $untouchable $behind_scan] $moved_terms $hold_margin
