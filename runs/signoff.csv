name,figure,value
leveret,bench_cycles_per_regular_bin_x1000,2048
leveret,cell_area_um2,2.18472e+06
leveret,core_area_um2,5.70079e+06
leveret,die_area_um2,5.8036e+06
leveret,excepted_endpoints,23864
leveret,exceptions,10
leveret,hold_slack_ns,-0.790056
leveret,max_delays_ns,18
leveret,period_ns,8.695
leveret,power_mw,100.391
leveret,setup_slack_ns,-9.64941
leveret,synth_cells,131999
leveret,timed_endpoints,74085
leveret,wire_length_um,1.02216e+07
