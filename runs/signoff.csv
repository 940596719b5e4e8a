name,figure,value
montijo_psp,bench_latency_cycles,44
montijo_psp,bench_line_cycles,8192
montijo_psp,cell_area_um2,294226
montijo_psp,core_area_um2,2.13927e+06
montijo_psp,die_area_um2,2.17121e+06
montijo_psp,excepted_endpoints,208
montijo_psp,exceptions,16
montijo_psp,hold_slack_ns,0.095923
montijo_psp,max_delays_ns,12.5
montijo_psp,period_ns,12.5
montijo_psp,power_mw,70.2976
montijo_psp,setup_slack_ns,0.388189
montijo_psp,synth_cells,22777
montijo_psp,timed_endpoints,22493
montijo_psp,wire_length_um,1.17684e+06
montijo_psp-eco,bench_latency_cycles,44
montijo_psp-eco,bench_line_cycles,8192
montijo_psp-eco,cell_area_um2,294226
montijo_psp-eco,core_area_um2,2.13927e+06
montijo_psp-eco,die_area_um2,2.17121e+06
montijo_psp-eco,excepted_endpoints,208
montijo_psp-eco,exceptions,16
montijo_psp-eco,hold_slack_ns,0.095923
montijo_psp-eco,max_delays_ns,12.5
montijo_psp-eco,period_ns,12.5
montijo_psp-eco,power_mw,70.2981
montijo_psp-eco,setup_slack_ns,0.388189
montijo_psp-eco,synth_cells,22734
montijo_psp-eco,timed_endpoints,22493
montijo_psp-eco,wire_length_um,1.17714e+06
