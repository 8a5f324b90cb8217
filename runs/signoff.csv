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
dcf-eco1,bench_cell_interval,8
dcf-eco1,bench_cell_latency,9
dcf-eco1,bench_sample_interval,8
dcf-eco1,cell_area_um2,603102
dcf-eco1,core_area_um2,6.61678e+06
dcf-eco1,die_area_um2,6.72636e+06
dcf-eco1,excepted_endpoints,228
dcf-eco1,exceptions,12
dcf-eco1,hold_slack_ns,0.062973
dcf-eco1,max_delays_ns,12.5
dcf-eco1,period_ns,12.5
dcf-eco1,power_mw,116.791
dcf-eco1,setup_slack_ns,0.387388
dcf-eco1,synth_cells,40466
dcf-eco1,timed_endpoints,42792
dcf-eco1,wire_length_um,2.50614e+06
