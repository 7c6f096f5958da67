# environment: DNR_TOP, DNR_RTL, DNR_SDC, DNR_OUT, DNR_THREADS, PLATFORM_DIR
set top $env(DNR_TOP)
set out $env(DNR_OUT)
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
file mkdir $out

set_thread_count $env(DNR_THREADS)

# slow corner, lvt first so that flops take it
foreach vt {L R SL} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
        read_liberty [lindex [lsort $found] 0]
    }
}
read_liberty $lib_dir/fakeram_256x128.lib

# scan flops are swapped in after the floorplan and clock gates are instantiated, so neither is mapped here.
# flops stay lvt and have a scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# registers pair by name with the rtl for the equivalence and rtl checks
set_register_policy keep
set_keep_registers

# cell counts per unit need the first level kept in the names
set_keep_hierarchy -all -across

read_rtl -top $top {*}$env(DNR_RTL)
set synthesis 1
read_sdc -read_dir /opt/signoff -read_dir [pwd]/constraints $env(DNR_SDC)

set effort [expr {[info exists env(DNR_EFFORT)] ? $env(DNR_EFFORT) : "medium"}]
synthesize -effort $effort -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat -paths $out/$top.v
