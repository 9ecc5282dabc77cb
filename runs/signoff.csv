name,figure,value
h2c,bench_cycles_per_product,38.81
h2c,cell_area_um2,23031.9
h2c,core_area_um2,48409.8
h2c,die_area_um2,50356.3
h2c,excepted_endpoints,607
h2c,exceptions,15
h2c,hold_slack_ns,0.008204
h2c,max_delays_ns,4.833
h2c,period_ns,0.833
h2c,power_mw,287.454
h2c,setup_slack_ns,0.031982
h2c,synth_cells,101702
h2c,timed_endpoints,147124
h2c,wire_length_um,1.41618e+06
h2c1400,bench_cycles_per_product,38.81
h2c1400,cell_area_um2,24656.9
h2c1400,core_area_um2,48409.8
h2c1400,die_area_um2,50356.3
h2c1400,excepted_endpoints,609
h2c1400,exceptions,15
h2c1400,hold_slack_ns,0.009792
h2c1400,max_delays_ns,4.714
h2c1400,period_ns,0.714
h2c1400,power_mw,346.032
h2c1400,setup_slack_ns,0.015193
h2c1400,synth_cells,102102
h2c1400,timed_endpoints,151422
h2c1400,wire_length_um,1.39706e+06
