name,figure,value
dnr,bench_mpixels_per_s,96.4
dnr,cell_area_um2,18400.3
dnr,core_area_um2,32445
dnr,die_area_um2,59212.8
dnr,excepted_endpoints,2984
dnr,exceptions,13
dnr,hold_slack_ns,0.015143
dnr,max_delays_ns,13.443
dnr,period_ns,0.943
dnr,power_mw,88.3317
dnr,setup_slack_ns,0.060019
dnr,synth_cells,94957
dnr,timed_endpoints,223610
dnr,wire_length_um,1.32383e+06
dnr-grade,bench_mpixels_per_s,101.8
dnr-grade,cell_area_um2,18400.3
dnr-grade,core_area_um2,32445
dnr-grade,die_area_um2,59212.8
dnr-grade,excepted_endpoints,2984
dnr-grade,exceptions,13
dnr-grade,hold_slack_ns,0.015143
dnr-grade,max_delays_ns,13.393
dnr-grade,period_ns,0.893
dnr-grade,power_mw,91.7145
dnr-grade,setup_slack_ns,0.010019
dnr-grade,synth_cells,94957
dnr-grade,timed_endpoints,223610
dnr-grade,wire_length_um,1.32383e+06
