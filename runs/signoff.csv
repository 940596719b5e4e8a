name,figure,value
montijo_psp,bench_latency_cycles,44
montijo_psp,bench_line_cycles,8192
montijo_psp,cell_area_um2,290297
montijo_psp,core_area_um2,2.13927e+06
montijo_psp,die_area_um2,2.17121e+06
montijo_psp,excepted_endpoints,208
montijo_psp,exceptions,16
montijo_psp,hold_slack_ns,0.096794
montijo_psp,max_delays_ns,12.5
montijo_psp,period_ns,12.5
montijo_psp,power_mw,70.2577
montijo_psp,setup_slack_ns,0.337941
montijo_psp,synth_cells,22777
montijo_psp,timed_endpoints,22493
montijo_psp,wire_length_um,1.17069e+06
