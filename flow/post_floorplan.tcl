source flow/keepout.tcl
source flow/scan.tcl
