# the flow times func and mbist at once, so the macros' select is left free
# the layout closes at the speed grade, which holds the product's period too
source constraints/grade/period.sdc
set ::sdc_mode func
set ::sdc_bist_select_free 1
# a held scan_en would leave its buffer tree out of the repair of slew and load
set ::sdc_scan_enable_free 1
source constraints/clocks.sdc
source constraints/modes.sdc
source constraints/environment.sdc
source constraints/pixel.sdc
source constraints/ahb.sdc
source constraints/tap.sdc
source constraints/scan.sdc
source constraints/crossings.sdc
