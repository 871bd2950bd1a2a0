name,figure,value
leveret-base,bench_cycles_per_regular_bin_pcm_in_full_x1000,2048
leveret-base,bench_cycles_per_regular_bin_x1000,2016
leveret-base,cell_area_um2,2.3328e+06
leveret-base,core_area_um2,7.60535e+06
leveret-base,die_area_um2,7.72394e+06
leveret-base,excepted_endpoints,24346
leveret-base,exceptions,10
leveret-base,hold_slack_ns,0.06825
leveret-base,max_delays_ns,18
leveret-base,period_ns,8.695
leveret-base,power_mw,117.989
leveret-base,setup_slack_ns,0.002124
leveret-base,synth_cells,142785
leveret-base,timed_endpoints,75561
leveret-base,wire_length_um,9.14808e+06
leveret-wpp,bench_cycles_per_regular_bin_pcm_in_full_x1000,2040
leveret-wpp,bench_cycles_per_regular_bin_x1000,2014
leveret-wpp,cell_area_um2,2.52968e+06
leveret-wpp,core_area_um2,7.60535e+06
leveret-wpp,die_area_um2,7.72394e+06
leveret-wpp,excepted_endpoints,26072
leveret-wpp,exceptions,10
leveret-wpp,hold_slack_ns,0.008316
leveret-wpp,max_delays_ns,18
leveret-wpp,period_ns,8.695
leveret-wpp,power_mw,122.911
leveret-wpp,setup_slack_ns,-0.505007
leveret-wpp,synth_cells,157656
leveret-wpp,timed_endpoints,80674
leveret-wpp,wire_length_um,1.06897e+07
leveret-wpp,worst_run_cycles_per_regular_bin_x1000,2401
