# in shift and capture clk and hclk come from one tester clock, so hclk, whose tree is the shorter, is delayed
# at its root by buffers until its registers' mean arrival is within 10 ps of clk's
set target [mean_clock_arrival clk slow]
set arrival [mean_clock_arrival hclk slow]
set delays 0
while {$arrival < $target - 10 && $delays < 40} {
    # repair would take out a buffer that no limit asks for
    set_dont_touch [insert_buffer -net [get_name [get_nets -of_objects [get_ports hclk]]] \
        -buffer_cell BUFx2_ASAP7_75t_L -buffer_name hclk_balance -net_name hclk_balance]
    incr delays
    estimate_parasitics -placement
    set arrival [mean_clock_arrival hclk slow]
}
puts [format "balance_clocks: %d buffers at the root of hclk, mean arrival %.1f ps against %.1f ps of clk" \
    $delays $arrival $target]
