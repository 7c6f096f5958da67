# in shift and capture rst_n is timed against clk from the mean arrival and missed removal at its synchronizer
# by 42 ps, so five buffers stand ahead of the synchronizer's reset pins; func bounds the same path by 943 ps
set reset_pins [get_pins -of_objects [get_cells u_clk_reset.*] -filter "lib_pin_name == RESETN"]

# repair can leave the two reset pins on different nets, and a buffer can only take loads of one net
set reset_groups [dict create]
foreach pin $reset_pins {
    dict lappend reset_groups [get_full_name [get_nets -of_objects $pin]] $pin
}
dict for {net group_pins} $reset_groups {
    for {set stage 0} {$stage < 5} {incr stage} {
        # repair would take out a buffer that no limit asks for
        set_dont_touch [insert_buffer -load_pins $group_pins -buffer_cell BUFx2_ASAP7_75t_L -buffer_name rst_n_delay \
            -net_name rst_n_delay]
    }
}
puts "reset_delay: [llength $reset_pins] reset pins of the clk synchronizer on [dict size $reset_groups] nets, each behind 5 buffers"
