# registers have no cell yet while the netlist is built
set register_filter [expr {[info exists ::synthesis] ? "ref_name == register" : "ref_name =~ *DF*"}]
set test_mode_registers [get_cells -hierarchical -filter $register_filter *test_mode*]
set bist_select_registers [get_cells -hierarchical -filter $register_filter {*bist_sel* u_lb?*sel_q* u_ps?*sel_q*}]

proc hold_register_outputs {registers value} {
    foreach register $registers {
        foreach pin [get_pins -of_objects $register -filter "direction == output"] {
            # a QN pin carries the complement of the register
            set_case_analysis [expr {[get_property $pin lib_pin_name] eq "QN" ? 1 - $value : $value}] $pin
        }
    }
}

switch $::sdc_mode {
    func {
        # mission mode: scan and bist idle
        if {![info exists ::sdc_scan_enable_free]} {
            set_case_analysis 0 [get_ports scan_en]
        }
        # test_mode is static, set from the tap
        hold_register_outputs $test_mode_registers 0
        if {![info exists ::sdc_bist_select_free]} {
            # macros belong to the core
            hold_register_outputs $bist_select_registers 0
        }
    }
    mbist {
        # bist owns the macros, scan idle
        set_case_analysis 0 [get_ports scan_en]
        # test_mode is static, set from the tap
        hold_register_outputs $test_mode_registers 0
        # macros belong to the bist controller
        hold_register_outputs $bist_select_registers 1
    }
    shift -
    capture {
        # scan_en is left free and timed against its port budget, so both test modes time the same paths
        # resets bypassed to the ports
        hold_register_outputs $test_mode_registers 1
    }
}
