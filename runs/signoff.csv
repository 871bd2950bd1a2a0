name,figure,value
leveret,bench_cycles_per_regular_bin_pcm_in_full_x1000,2048
leveret,bench_cycles_per_regular_bin_x1000,2016
leveret,cell_area_um2,2.45784e+06
leveret,core_area_um2,7.60535e+06
leveret,die_area_um2,7.72394e+06
leveret,excepted_endpoints,24374
leveret,exceptions,10
leveret,hold_slack_ns,0.057288
leveret,max_delays_ns,18
leveret,period_ns,8.695
leveret,power_mw,136.129
leveret,setup_slack_ns,-0.410155
leveret,synth_cells,142785
leveret,timed_endpoints,75575
leveret,wire_length_um,9.89188e+06
