# from, to and the faster period
if {$::sdc_mode in {func mbist}} {
    set crossings {
        clk hclk 943  hclk clk 943
        clk tck 943   tck clk 943
        hclk tck 2500 tck hclk 2500
    }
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

if {$::sdc_mode in {func mbist}} {
    # rst_n is asserted asynchronously and released through its synchronizer
    set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
    # no hold relation to clk for the same reason
    set_false_path -hold -from [get_ports rst_n]
} else {
    set outside [at_mean_arrival clk]
    set_input_delay {*}$outside -min 0 [get_ports rst_n]
    set_input_delay {*}$outside -max 4000 [get_ports rst_n]
}
