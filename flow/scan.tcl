set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set excluded $::env(SCAN_EXCLUDE)

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} continue
    set name [$inst getName]
    set skip 0
    foreach pattern $excluded {
        if {[string match $pattern $name]} { set skip 1 }
    }
    if {$skip} {
        incr kept
        continue
    }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    # until the chains are stitched each flop shifts its own output
    [$scan findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "scan: $swapped flops swapped to scan flops, $kept left out"

# constraints on the swapped registers were dropped with them
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
