name,figure,value
dcf,bench_cell_interval,8
dcf,bench_cell_latency,9
dcf,bench_sample_interval,8
dcf,cell_area_um2,561347
dcf,core_area_um2,6.53558e+06
dcf,die_area_um2,6.64449e+06
dcf,excepted_endpoints,238
dcf,exceptions,12
dcf,hold_slack_ns,0.069023
dcf,max_delays_ns,12.5
dcf,period_ns,12.5
dcf,power_mw,115.344
dcf,setup_slack_ns,0.534397
dcf,synth_cells,36685
dcf,timed_endpoints,39636
dcf,wire_length_um,2.35629e+06
