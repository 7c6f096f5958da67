read_db $env(FLOW_DATABASE)
write_def $env(FLOW_DEF)
if {[info exists env(FLOW_VERILOG)]} {
    write_verilog $env(FLOW_VERILOG)
}
