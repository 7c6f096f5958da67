set ::sdc_mode mbist
source constraints/clocks.sdc
source constraints/modes.sdc
source constraints/environment.sdc
source constraints/pixel.sdc
source constraints/ahb.sdc
source constraints/tap.sdc
source constraints/scan.sdc
source constraints/crossings.sdc
