# from, to and the faster period
if {$::sdc_mode in {func mbist}} {
    set crossings [list \
        clk hclk $::sdc_clk_period  hclk clk $::sdc_clk_period \
        clk tck $::sdc_clk_period   tck clk $::sdc_clk_period \
        hclk tck 2500 tck hclk 2500]
} else {
    set crossings {
        clk tck 10000  tck clk 10000
        hclk tck 10000 tck hclk 10000
    }
}

foreach {from to limit} $crossings {
    # every crossing is a four-phase handshake or a static level, so one period of the faster clock bounds it
    set_max_delay $limit -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    # a synchronizer samples the crossing, so it has no hold relation
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# with test_mode low the bypass multiplexer of the synchronizer passes its second stage alone. Its glitch-free form
# keeps a consensus term through which the timer still sees rst_n reach the synchronous resets, although no change of
# rst_n can pass it, so the bound ends at the synchronizer's own flops.
if {$::sdc_mode in {func mbist}} {
    set clk_reset_flops [get_cells -hierarchical -filter $register_filter u_clk_reset.*]
    # rst_n is asserted asynchronously and released through its synchronizer
    set_max_delay $::sdc_clk_period -ignore_clock_latency -from [get_ports rst_n] -to $clk_reset_flops
    # no hold relation to clk for the same reason
    set_false_path -hold -from [get_ports rst_n]
} else {
    set outside [at_mean_arrival clk]
    set_input_delay {*}$outside -min 0 [get_ports rst_n]
    set_input_delay {*}$outside -max 4000 [get_ports rst_n]
}
