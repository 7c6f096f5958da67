# usage: openroad -exit scripts/picture.tcl (env PICTURE_DEF, PICTURE_PNG, PICTURE_RESOLUTION in um a pixel)
set platform /opt/orfs/flow/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x128.lef
read_def $env(PICTURE_DEF)

# macros and the signal wires of M7, without fill cells and the supply grid, which would cover the band
set options {}
foreach layer {M2 M3 M4 M5 M6 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option [list "Instances/Physical/Fill cell" false]
lappend options -display_option [list Nets/Power false] -display_option [list Nets/Ground false]
set resolution [expr {[info exists env(PICTURE_RESOLUTION)] ? $env(PICTURE_RESOLUTION) : 0.1}]
save_image -resolution $resolution {*}$options $env(PICTURE_PNG)
