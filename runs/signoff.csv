name,figure,value
dcf,bench_cell_interval,8
dcf,bench_cell_latency,9
dcf,bench_sample_interval,8
dcf,cell_area_um2,617647
dcf,core_area_um2,6.61678e+06
dcf,die_area_um2,6.72636e+06
dcf,excepted_endpoints,226
dcf,exceptions,12
dcf,hold_slack_ns,0.069902
dcf,max_delays_ns,12.5
dcf,period_ns,12.5
dcf,power_mw,117.267
dcf,setup_slack_ns,0.719503
dcf,synth_cells,40041
dcf,timed_endpoints,42796
dcf,wire_length_um,2.49624e+06
