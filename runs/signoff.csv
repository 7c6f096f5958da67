name,figure,value
dnr,cell_area_um2,19829.3
dnr,core_area_um2,34618
dnr,die_area_um2,61997.5
dnr,excepted_endpoints,2904
dnr,exceptions,16
dnr,hold_slack_ns,0.002317
dnr,max_delays_ns,13.443
dnr,period_ns,0.943
dnr,power_mw,100.4
dnr,setup_slack_ns,0.034735
dnr,synth_cells,104370
dnr,timed_endpoints,183802
dnr,wire_length_um,1.43107e+06
