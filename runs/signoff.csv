name,figure,value
dcf,bench_cell_interval,8
dcf,bench_cell_latency,9
dcf,bench_sample_interval,8
dcf,cell_area_um2,625565
dcf,core_area_um2,7.4204e+06
dcf,die_area_um2,7.53642e+06
dcf,excepted_endpoints,226
dcf,exceptions,12
dcf,hold_slack_ns,0.060777
dcf,max_delays_ns,12.5
dcf,period_ns,12.5
dcf,power_mw,80.9192
dcf,setup_slack_ns,0.83064
dcf,synth_cells,40445
dcf,timed_endpoints,43279
dcf,wire_length_um,2.68027e+06
