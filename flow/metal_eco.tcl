read_db $env(METAL_ECO_INPUT)
set block [ord::get_db_block]

# names as the netlist writes them, without the database's escapes
proc plain {name} {
    string map {\\ ""} $name
}

set insts [dict create]
foreach inst [$block getInsts] {
    dict set insts [plain [$inst getName]] $inst
}
set nets [dict create]
foreach net [$block getNets] {
    dict set nets [plain [$net getName]] $net
}

# a net named as a cell stops the netlist readers that keep both in one name space, sign-off's among them, so such
# nets take a suffix; names are no part of the masks
proc rename_clashing_nets {block insts} {
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[dict exists $insts [plain $name]] && ![$net isSpecial]} {
            $net rename ${name}_net
            incr renamed
        }
    }
    puts "metal_eco renamed_nets $renamed"
}

# the start as sign-off's [frozen] table reads it: the final report's DEF, with the same names as the ECO's
if {$env(METAL_ECO_STEP) eq "start"} {
    rename_clashing_nets $block $insts
    source $env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
    deleteRoutingObstructions
    write_def $env(METAL_ECO_START_DEF)
    exit
}

proc cell_state {block} {
    set state [dict create]
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $state
}

# every cell, fill and taps included, before the change
set before [cell_state $block]
puts "metal_eco cells [dict size $before] nets [dict size $nets]"

# rerouted clock nets keep to the clock layers
source $env(FASTROUTE_TCL)
source flow/global_route.tcl
global_route -start_incremental

# spare, tie and revision cells and their nets are dont_touch, which the database enforces on connections too, so
# the flag is lifted around each edit and set back
proc with_touch {object script} {
    set held [$object isDoNotTouch]
    if {$held} { $object setDoNotTouch false }
    uplevel 1 $script
    if {$held} { $object setDoNotTouch true }
}

# connection edits
set touched [dict create]
set created {}
set edits 0
set file [open $env(METAL_ECO_EDITS)]
while {[gets $file line] >= 0} {
    if {[string trim $line] eq ""} continue
    set words [split $line " "]
    switch [lindex $words 0] {
        create_net {
            set name [lindex $words 1]
            if {[dict exists $nets $name]} { error "net $name exists already" }
            set net [odb::dbNet_create $block $name]
            dict set nets $name $net
            lappend created $name
        }
        disconnect {
            lassign $words - inst_name pin
            if {![dict exists $insts $inst_name]} { error "no instance $inst_name" }
            set iterm [[dict get $insts $inst_name] findITerm $pin]
            if {$iterm eq "NULL"} { error "no pin $pin on $inst_name" }
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set touched [$net getName] $net
                with_touch [dict get $insts $inst_name] { with_touch $net { $iterm disconnect } }
            }
        }
        connect {
            lassign $words - inst_name pin net_name
            if {![dict exists $insts $inst_name]} { error "no instance $inst_name" }
            if {![dict exists $nets $net_name]} { error "no net $net_name" }
            set iterm [[dict get $insts $inst_name] findITerm $pin]
            if {$iterm eq "NULL"} { error "no pin $pin on $inst_name" }
            if {[$iterm getNet] ne "NULL"} { error "$inst_name/$pin is still connected" }
            set net [dict get $nets $net_name]
            with_touch [dict get $insts $inst_name] { with_touch $net { $iterm connect $net } }
            dict set touched [$net getName] $net
        }
        default { error "unread edit: $line" }
    }
    incr edits
}
close $file
puts "metal_eco edits $edits new_nets [llength $created] touched_nets [dict size $touched]"

# the change is connections only
proc compare_cells {block before stage} {
    set after [cell_state $block]
    set differ 0
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            puts "metal_eco $stage removed $name"
            incr differ
        } elseif {[dict get $after $name] ne $state} {
            puts "metal_eco $stage changed $name: $state -> [dict get $after $name]"
            incr differ
        }
    }
    dict for {name state} $after {
        if {![dict exists $before $name]} {
            puts "metal_eco $stage added $name"
            incr differ
        }
    }
    puts "metal_eco $stage cells [dict size $after] differing $differ"
    return $differ
}
if {[compare_cells $block $before edits]} { error "the edits changed cells" }

# the touched nets are routed anew
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $env(REPORTS_DIR)/6_metal_eco_drc.rpt -droute_end_iter 64 -verbose 1
if {[compare_cells $block $before route]} { error "routing changed cells" }

# new nets and their routed length
foreach name $created {
    set net [dict get $nets $name]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double([$block getDbUnitsPerMicron])}]
    set pins [lmap iterm [$net getITerms] { format %s/%s [plain [[$iterm getInst] getName]] [[$iterm getMTerm] getName] }]
    puts [format "metal_eco net %s length %.2f um pins %s" $name $length [join $pins " "]]
}
dict for {name net} $touched {
    if {$name in $created} continue
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double([$block getDbUnitsPerMicron])}]
    puts [format "metal_eco touched %s length %.2f um" [plain $name] $length]
}

rename_clashing_nets $block $insts

write_db $env(METAL_ECO_OUTPUT)
