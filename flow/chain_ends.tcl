# A synchronizer's first stage must feed its second stage alone. Where the chains' order leaves such a flop
# right before a lockup latch or a chain's port buffer, it changes place with the flop that shifts into it, so that
# the latch or buffer takes that flop's output. The edit is made on the routed database because an earlier one
# would move the whole placement.
set block [ord::get_db_block]

proc chain_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

set swapped_ends 0
foreach stage [$block getInsts] {
    if {![string match *stage1* [$stage getName]] || ![string match SDFH* [[$stage getMaster] getName]]} continue
    set output [[$stage findITerm QN] getNet]
    set followers {}
    foreach iterm [$output getITerms] {
        set load [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {([string match DLL* [[$load getMaster] getName]] && $pin eq "D")
            || ([string match scan_out_buffer_* [$load getName]] && $pin eq "A")} {
            lappend followers $iterm
        }
    }
    if {![llength $followers]} continue

    # the flop that shifts into the stage must do so straight, so that the two can change places
    set stage_in [[$stage findITerm SI] getNet]
    set driver [chain_driver $stage_in]
    if {$driver eq "" || ![string match SDFH* [[[$driver getInst] getMaster] getName]] || [[$driver getMTerm] getName] ne "QN"} {
        error "chain_ends: [$stage getName] ends a run, and no scan flop shifts straight into it"
    }
    set before [$driver getInst]
    set before_in [[$before findITerm SI] getNet]

    # before: ... -> before -> stage -> follower; after: ... -> stage -> before -> follower
    [$stage findITerm SI] disconnect
    [$stage findITerm SI] connect $before_in
    [$before findITerm SI] disconnect
    [$before findITerm SI] connect $output
    foreach iterm $followers {
        $iterm disconnect
        $iterm connect $stage_in
    }
    puts "chain_ends: [$stage getName] and [$before getName] change places"
    incr swapped_ends
}
puts "chain_ends: $swapped_ends synchronizer first stages taken off the end of a run"
