set pixel_in [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser s_axis_tlast}]
set pixel_out [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tuser m_axis_tlast}]

if {$::sdc_mode in {func mbist}} {
    set outside [at_mean_arrival clk]
    set_input_delay {*}$outside -min 0 $pixel_in
    set_input_delay {*}$outside -max 470 $pixel_in
    set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]
    set_output_delay {*}$outside -max 470 [get_ports s_axis_tready]
    set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]
    set_input_delay {*}$outside -max 380 [get_ports m_axis_tready]
    set_output_delay {*}$outside -min 0 $pixel_out
    set_output_delay {*}$outside -max 380 $pixel_out
} else {
    set outside [at_mean_arrival clk]
    set_input_delay {*}$outside -min 0 [concat $pixel_in [get_ports m_axis_tready]]
    set_input_delay {*}$outside -max 4000 [concat $pixel_in [get_ports m_axis_tready]]
    set_output_delay {*}$outside -min 0 [concat $pixel_out [get_ports s_axis_tready]]
    set_output_delay {*}$outside -max 4000 [concat $pixel_out [get_ports s_axis_tready]]
}
