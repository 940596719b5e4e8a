name,figure,value
montijo_psp,bench_latency_cycles,44
montijo_psp,bench_line_cycles,8192
montijo_psp,cell_area_um2,297374
montijo_psp,core_area_um2,2.13927e+06
montijo_psp,die_area_um2,2.17121e+06
montijo_psp,excepted_endpoints,210
montijo_psp,exceptions,16
montijo_psp,hold_slack_ns,0.064682
montijo_psp,max_delays_ns,12.5
montijo_psp,period_ns,12.5
montijo_psp,power_mw,58.0397
montijo_psp,setup_slack_ns,0.285293
montijo_psp,synth_cells,22493
montijo_psp,timed_endpoints,22518
montijo_psp,wire_length_um,1.20672e+06
montijo_psp-eco,bench_latency_cycles,44
montijo_psp-eco,bench_line_cycles,8192
montijo_psp-eco,cell_area_um2,297374
montijo_psp-eco,core_area_um2,2.13927e+06
montijo_psp-eco,die_area_um2,2.17121e+06
montijo_psp-eco,excepted_endpoints,210
montijo_psp-eco,exceptions,16
montijo_psp-eco,hold_slack_ns,0.064682
montijo_psp-eco,max_delays_ns,12.5
montijo_psp-eco,period_ns,12.5
montijo_psp-eco,power_mw,58.0401
montijo_psp-eco,setup_slack_ns,0.285293
montijo_psp-eco,synth_cells,22857
montijo_psp-eco,timed_endpoints,22518
montijo_psp-eco,wire_length_um,1.20702e+06
