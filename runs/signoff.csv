name,figure,value
dnr,bench_mpixels_per_s,96.4
dnr,cell_area_um2,18357.7
dnr,core_area_um2,32445
dnr,die_area_um2,59212.8
dnr,excepted_endpoints,2992
dnr,exceptions,16
dnr,hold_slack_ns,0.015044
dnr,max_delays_ns,13.443
dnr,period_ns,0.943
dnr,power_mw,87.7853
dnr,setup_slack_ns,0.047421
dnr,synth_cells,94875
dnr,timed_endpoints,180518
dnr,wire_length_um,1.37765e+06
