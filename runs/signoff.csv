name,figure,value
dcf,bench_cell_interval,8
dcf,bench_cell_latency,9
dcf,bench_sample_interval,8
dcf,cell_area_um2,600209
dcf,core_area_um2,6.61678e+06
dcf,die_area_um2,6.72636e+06
dcf,excepted_endpoints,228
dcf,exceptions,12
dcf,hold_slack_ns,0.056403
dcf,max_delays_ns,12.5
dcf,period_ns,12.5
dcf,power_mw,70.5729
dcf,setup_slack_ns,0.404548
dcf,synth_cells,40529
dcf,timed_endpoints,42726
dcf,wire_length_um,2.51573e+06
