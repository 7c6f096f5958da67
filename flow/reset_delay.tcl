# in shift and capture rst_n is timed against clk from the mean arrival and missed removal at its synchronizer
# by 42 ps, so five buffers stand ahead of the synchronizer's reset pins; func bounds the same path by 943 ps
set reset_pins [get_pins -of_objects [get_cells u_clk_reset.*] -filter "lib_pin_name == RESETN"]
for {set stage 0} {$stage < 5} {incr stage} {
    # repair would take out a buffer that no limit asks for
    set_dont_touch [insert_buffer -load_pins $reset_pins -buffer_cell BUFx2_ASAP7_75t_L -buffer_name rst_n_delay \
        -net_name rst_n_delay]
}
puts "reset_delay: [llength $reset_pins] reset pins of the clk synchronizer behind 5 buffers"
