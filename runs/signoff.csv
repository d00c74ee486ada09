name,figure,value
baltrum,bench_cycles_per_sample,10
baltrum,bench_peak_end_ns,1.26435e+06
baltrum,bench_peak_start_ns,869950
baltrum,bench_samples_dropped,0
baltrum,cell_area_um2,1.68657e+06
baltrum,core_area_um2,3.84862e+06
baltrum,die_area_um2,7.43108e+06
baltrum,excepted_endpoints,15324
baltrum,exceptions,24
baltrum,hold_slack_ns,0.101521
baltrum,max_delays_ns,63.332
baltrum,multicycles,24
baltrum,period_ns,8.333
baltrum,power_mw,20.855
baltrum,setup_slack_ns,0.502795
baltrum,synth_cells,77566
baltrum,timed_endpoints,121090
baltrum,wire_length_um,4.93314e+06
baltrum_eco,bench_cycles_per_sample,10
baltrum_eco,bench_peak_end_ns,1.26435e+06
baltrum_eco,bench_peak_start_ns,869950
baltrum_eco,bench_samples_dropped,0
baltrum_eco,cell_area_um2,1.65721e+06
baltrum_eco,core_area_um2,3.84862e+06
baltrum_eco,die_area_um2,7.43108e+06
baltrum_eco,excepted_endpoints,15241
baltrum_eco,exceptions,24
baltrum_eco,hold_slack_ns,0.08999
baltrum_eco,max_delays_ns,63.332
baltrum_eco,multicycles,24
baltrum_eco,period_ns,8.333
baltrum_eco,power_mw,20.1791
baltrum_eco,setup_slack_ns,0.375797
baltrum_eco,synth_cells,75236
baltrum_eco,timed_endpoints,119683
baltrum_eco,wire_length_um,4.90994e+06
