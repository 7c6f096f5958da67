# extract_rc SPEF: the parasitics of the routed database in memory, extracted by OpenROAD (flow/extract.tcl) from
# a DEF of it. The layout tool's own extraction reads about a fifth more wire capacitance than OpenROAD's on the
# same routes, so the flow's slack drifted from sign-off's (tools/README.rst); with this one the flow's SPEF is the
# one that sign-off writes. RCX_EXE names the OpenROAD program (openroad by default).
proc extract_rc {spef} {
    set def [file rootname $spef].extract.def
    write_def $def
    set program [expr {[info exists ::env(RCX_EXE)] ? $::env(RCX_EXE) : "openroad"}]
    set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
    set log [file rootname $spef].extract.log
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $spef.new
    set ::env(EXTRACT_PLATFORM) $platform
    if {[catch {exec $program -threads 1 -no_init -exit [file join [pwd] flow/extract.tcl] > $log 2>@1} error]} {
        error "extraction failed ($error); see $log"
    }
    if {![file exists $spef.new] || [file size $spef.new] == 0} {
        error "extraction wrote no parasitics; see $log"
    }
    file rename -force $spef.new $spef
    file delete $def
}
