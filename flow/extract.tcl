# Extraction of a routed layout from its DEF, in OpenROAD: the extraction that sign-off's parasitics come from.
# usage (env): EXTRACT_DEF layout, EXTRACT_SPEF output, EXTRACT_PLATFORM the kit's platform folder; run by
# flow/extract_rc.tcl
set platform $env(EXTRACT_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] { read_lef $lef }
read_lef $platform/lef/fakeram_256x128.lef
read_def $env(EXTRACT_DEF)
# the technology LEF gives the cuts no resistance; the platform's RC settings give each via's, in kOhm
set settings [open $platform/setRC.tcl]
set vias 0
foreach line [split [read $settings] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
        incr vias
    }
}
close $settings
if {$vias == 0} { error "no via resistance in $platform/setRC.tcl" }
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $env(EXTRACT_SPEF)
