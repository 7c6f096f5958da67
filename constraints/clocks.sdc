# the product's core clock, 1.06 GHz, unless a speed grade's constraints name their own. The grade's period is
# taken once, so that a later read of the product's constraints in the same session gets the product's period.
set ::sdc_clk_period 943
if {[info exists ::sdc_grade_period]} {
    set ::sdc_clk_period $::sdc_grade_period
    unset ::sdc_grade_period
}

# clk and hclk run from one 10 ns tester source in shift and capture
if {$::sdc_mode in {func mbist}} {
    create_clock -name clk -period $::sdc_clk_period [get_ports clk]
    create_clock -name hclk -period 2500 [get_ports hclk]
} else {
    create_clock -name clk -period 10000 [get_ports clk]
    create_clock -name hclk -period 10000 [get_ports hclk]
}
create_clock -name tck -period 20000 [get_ports tck]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_max_transition -clock_path 60 [all_clocks]
