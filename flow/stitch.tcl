set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 32

proc clock_source {net} {
    for {set depth 0} {$depth < 12} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# scan flops with their clock and place
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set domain [clock_source [[$inst findITerm CLK] getNet]]
    if {$domain ni {clk hclk}} {
        error "stitch: [$inst getName] is clocked from '$domain', not from clk or hclk"
    }
    set box [$inst getBBox]
    lappend flops [list $inst $domain [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set total [llength $flops]
if {$total < $chain_count} { error "stitch: only $total scan flops" }

# vertical stripes of equal count, west to east
set flops [lsort -integer -index 2 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set stripe [lrange $flops $first $last]

    # clk flops, then hclk flops, each up the west half of the stripe and down the east half
    set order {}
    foreach domain {clk hclk} {
        set group [lmap flop $stripe { expr {[lindex $flop 1] eq $domain ? $flop : [continue]} }]
        if {![llength $group]} continue
        set group [lsort -integer -index 2 $group]
        set half [expr {[llength $group] / 2}]
        lappend order {*}[lsort -integer -index 3 [lrange $group 0 [expr {$half - 1}]]]
        lappend order {*}[lsort -integer -decreasing -index 3 [lrange $group $half end]]
    }

    # no chain ends on the first stage of a synchronizer
    set end [lindex $order end]
    if {[string match *stage1* [[lindex $end 0] getName]] && [llength $order] > 1} {
        set order [lreplace $order end-1 end $end [lindex $order end-1]]
    }
    lappend chains $order
}

set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set latch [$db findMaster DLLx1_ASAP7_75t_L]
set lockups 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]
    set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous_domain ""
    set previous_clock ""
    foreach flop $order {
        lassign $flop inst domain
        # a lockup latch on the launching clock holds the data for half a cycle where the chain changes clock
        if {$previous_domain ne "" && $domain ne $previous_domain} {
            set lockup [odb::dbInst_create $block $latch scan_lockup_$chain]
            [$lockup findITerm D] connect $previous_net
            [$lockup findITerm CLK] connect $previous_clock
            set previous_net [odb::dbNet_create $block scan_lockup_${chain}_q]
            [$lockup findITerm Q] connect $previous_net
            incr lockups
        }
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous_net
        set previous_net [[$inst findITerm QN] getNet]
        set previous_clock [[$inst findITerm CLK] getNet]
        set previous_domain $domain
    }

    # the port was tied low in the rtl; a buffer keeps it apart from the last flop's functional net
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$out_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$tie getMaster] getName]]} {
            set used 0
            foreach other [$tie getITerms] { if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} { set used 1 } }
            if {!$used} { odb::dbInst_destroy $tie }
        }
    }
    set out_buffer [odb::dbInst_create $block $buffer scan_out_buffer_$chain]
    [$out_buffer findITerm A] connect $previous_net
    [$out_buffer findITerm Y] connect $out_net
    lappend lengths [llength $order]
}
# the new latches and buffers join the supply nets
global_connect

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "stitch: $total scan flops in $chain_count chains of $shortest to $longest, $lockups lockup latches"
