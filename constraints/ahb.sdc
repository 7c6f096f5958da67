set ahb_in [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_out [get_ports {hrdata[*] hreadyout hresp irq}]

if {$::sdc_mode in {func mbist}} {
    set budget 1100
} else {
    set budget 4000
}
set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -min 0 $ahb_in
set_input_delay {*}$outside -max $budget $ahb_in
set_output_delay {*}$outside -min 0 $ahb_out
set_output_delay {*}$outside -max $budget $ahb_out
