name,figure,value
dcf,bench_cell_interval,8
dcf,bench_cell_latency,10
dcf,bench_sample_interval,8
dcf,cell_area_um2,648147
dcf,core_area_um2,7.4204e+06
dcf,die_area_um2,7.53642e+06
dcf,excepted_endpoints,228
dcf,exceptions,12
dcf,hold_slack_ns,0.095025
dcf,max_delays_ns,10
dcf,period_ns,10
dcf,power_mw,87.3286
dcf,setup_slack_ns,0.180097
dcf,synth_cells,45874
dcf,timed_endpoints,44618
dcf,wire_length_um,2.79085e+06
dcf-eco2,bench_cell_interval,8
dcf-eco2,bench_cell_latency,10
dcf-eco2,bench_sample_interval,8
dcf-eco2,cell_area_um2,645946
dcf-eco2,core_area_um2,7.4204e+06
dcf-eco2,die_area_um2,7.53642e+06
dcf-eco2,excepted_endpoints,226
dcf-eco2,exceptions,12
dcf-eco2,hold_slack_ns,0.079056
dcf-eco2,max_delays_ns,10
dcf-eco2,period_ns,10
dcf-eco2,power_mw,88.2336
dcf-eco2,setup_slack_ns,0.335163
dcf-eco2,synth_cells,45550
dcf-eco2,timed_endpoints,44105
dcf-eco2,wire_length_um,2.69904e+06
