name,figure,value
montijo_psp,bench_latency_cycles,44
montijo_psp,bench_line_cycles,8192
montijo_psp,cell_area_um2,299318
montijo_psp,core_area_um2,2.13927e+06
montijo_psp,die_area_um2,2.17121e+06
montijo_psp,excepted_endpoints,226
montijo_psp,exceptions,18
montijo_psp,hold_slack_ns,0.084943
montijo_psp,max_delays_ns,12.5
montijo_psp,period_ns,12.5
montijo_psp,power_mw,57.8488
montijo_psp,setup_slack_ns,1.02579
montijo_psp,synth_cells,24443
montijo_psp,timed_endpoints,22502
montijo_psp,wire_length_um,1.21686e+06
montijo_psp-90,bench_latency_cycles,44
montijo_psp-90,bench_line_cycles,8192
montijo_psp-90,cell_area_um2,299318
montijo_psp-90,core_area_um2,2.13927e+06
montijo_psp-90,die_area_um2,2.17121e+06
montijo_psp-90,excepted_endpoints,226
montijo_psp-90,exceptions,18
montijo_psp-90,hold_slack_ns,0.084943
montijo_psp-90,max_delays_ns,11.111
montijo_psp-90,period_ns,11.111
montijo_psp-90,power_mw,60.9752
montijo_psp-90,setup_slack_ns,0.331291
montijo_psp-90,synth_cells,24443
montijo_psp-90,timed_endpoints,22502
montijo_psp-90,wire_length_um,1.21686e+06
montijo_psp-eco,bench_latency_cycles,44
montijo_psp-eco,bench_line_cycles,8192
montijo_psp-eco,cell_area_um2,299318
montijo_psp-eco,core_area_um2,2.13927e+06
montijo_psp-eco,die_area_um2,2.17121e+06
montijo_psp-eco,excepted_endpoints,226
montijo_psp-eco,exceptions,18
montijo_psp-eco,hold_slack_ns,0.084943
montijo_psp-eco,max_delays_ns,11.111
montijo_psp-eco,period_ns,11.111
montijo_psp-eco,power_mw,60.9755
montijo_psp-eco,setup_slack_ns,0.331291
montijo_psp-eco,synth_cells,24338
montijo_psp-eco,timed_endpoints,22502
montijo_psp-eco,wire_length_um,1.21705e+06
