# clk and hclk run from one 10 ns tester source in shift and capture
if {$::sdc_mode in {func mbist}} {
    create_clock -name clk -period 943 [get_ports clk]
    create_clock -name hclk -period 2500 [get_ports hclk]
} else {
    create_clock -name clk -period 10000 [get_ports clk]
    create_clock -name hclk -period 10000 [get_ports hclk]
}
create_clock -name tck -period 20000 [get_ports tck]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_max_transition -clock_path 60 [all_clocks]
