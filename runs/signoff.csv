name,figure,value
leveret,bench_cycles_per_regular_bin_x1000,2048
leveret,cell_area_um2,2.26883e+06
leveret,core_area_um2,5.86752e+06
leveret,die_area_um2,5.97193e+06
leveret,excepted_endpoints,24350
leveret,exceptions,10
leveret,hold_slack_ns,-0.056959
leveret,max_delays_ns,18
leveret,period_ns,8.695
leveret,power_mw,101.408
leveret,setup_slack_ns,-2.47251
leveret,synth_cells,142785
leveret,timed_endpoints,75563
leveret,wire_length_um,1.02433e+07
