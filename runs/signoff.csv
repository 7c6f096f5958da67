name,figure,value
dnr,bench_mpixels_per_s,96.4
dnr,cell_area_um2,18727.7
dnr,core_area_um2,32445
dnr,die_area_um2,59212.8
dnr,excepted_endpoints,2984
dnr,exceptions,16
dnr,hold_slack_ns,0.015037
dnr,max_delays_ns,13.443
dnr,period_ns,0.943
dnr,power_mw,88.3026
dnr,setup_slack_ns,0.059901
dnr,synth_cells,97312
dnr,timed_endpoints,180514
dnr,wire_length_um,1.37233e+06
dnr-grade,bench_mpixels_per_s,101.8
dnr-grade,cell_area_um2,18727.7
dnr-grade,core_area_um2,32445
dnr-grade,die_area_um2,59212.8
dnr-grade,excepted_endpoints,2984
dnr-grade,exceptions,16
dnr-grade,hold_slack_ns,0.015037
dnr-grade,max_delays_ns,13.393
dnr-grade,period_ns,0.893
dnr-grade,power_mw,91.6752
dnr-grade,setup_slack_ns,0.009901
dnr-grade,synth_cells,97312
dnr-grade,timed_endpoints,180514
dnr-grade,wire_length_um,1.37233e+06
