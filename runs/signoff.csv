name,figure,value
h2c,bench_cycles_per_product,38.81
h2c,cell_area_um2,23006
h2c,core_area_um2,48409.8
h2c,die_area_um2,50356.3
h2c,excepted_endpoints,606
h2c,exceptions,14
h2c,hold_slack_ns,0.010706
h2c,max_delays_ns,4.833
h2c,period_ns,0.833
h2c,power_mw,287.077
h2c,setup_slack_ns,0.026866
h2c,synth_cells,102488
h2c,timed_endpoints,146765
h2c,wire_length_um,1.38338e+06
h2c-eco,bench_cycles_per_product,38.81
h2c-eco,cell_area_um2,23023.2
h2c-eco,core_area_um2,48409.8
h2c-eco,die_area_um2,50356.3
h2c-eco,excepted_endpoints,606
h2c-eco,exceptions,14
h2c-eco,hold_slack_ns,0.008352
h2c-eco,max_delays_ns,4.833
h2c-eco,period_ns,0.833
h2c-eco,power_mw,287.126
h2c-eco,setup_slack_ns,0.026855
h2c-eco,synth_cells,102587
h2c-eco,timed_endpoints,146529
h2c-eco,wire_length_um,1.38516e+06
h2c1400,bench_cycles_per_product,38.81
h2c1400,cell_area_um2,23239.6
h2c1400,core_area_um2,48409.8
h2c1400,die_area_um2,50356.3
h2c1400,excepted_endpoints,606
h2c1400,exceptions,14
h2c1400,hold_slack_ns,0.008254
h2c1400,max_delays_ns,4.714
h2c1400,period_ns,0.714
h2c1400,power_mw,332.588
h2c1400,setup_slack_ns,0.011069
h2c1400,synth_cells,102592
h2c1400,timed_endpoints,147155
h2c1400,wire_length_um,1.43573e+06
