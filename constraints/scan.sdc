set scan_ports_in [get_ports {scan_en scan_in[*]}]
set scan_ports_out [get_ports {scan_out[*]}]

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -min 0 $scan_ports_in
set_input_delay {*}$outside -max 4000 $scan_ports_in
set_output_delay {*}$outside -min 0 $scan_ports_out
set_output_delay {*}$outside -max 4000 $scan_ports_out

# the test-speed budget of the chains does not fit a functional period, and scan_en is held low here
if {$::sdc_mode in {func mbist}} {
    if {[info exists ::sdc_scan_enable_free]} {
        # the flow keeps hold on the scan ports, so that the chains' ends are repaired for shift
        set_false_path -setup -from $scan_ports_in
    } else {
        set_false_path -from $scan_ports_in
    }
    # same for the chain outputs
    if {[info exists ::sdc_scan_enable_free]} {
        # as for the scan inputs
        set_false_path -setup -to $scan_ports_out
    } else {
        set_false_path -to $scan_ports_out
    }
}
