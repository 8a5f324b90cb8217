name,figure,value
dcf,bench_cell_interval,8
dcf,bench_cell_latency,10
dcf,bench_sample_interval,8
dcf,cell_area_um2,639950
dcf,core_area_um2,7.4204e+06
dcf,die_area_um2,7.53642e+06
dcf,excepted_endpoints,224
dcf,exceptions,12
dcf,hold_slack_ns,0.036229
dcf,max_delays_ns,10
dcf,period_ns,10
dcf,power_mw,88.0855
dcf,setup_slack_ns,0.167434
dcf,synth_cells,45369
dcf,timed_endpoints,44104
dcf,wire_length_um,2.74417e+06
