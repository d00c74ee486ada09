name,figure,value
baltrum,bench_cycles_per_sample,10
baltrum,bench_peak_end_ns,1.26428e+06
baltrum,bench_peak_start_ns,869799
baltrum,bench_samples_dropped,0
baltrum,cell_area_um2,1.64315e+06
baltrum,core_area_um2,3.84862e+06
baltrum,die_area_um2,7.43108e+06
baltrum,excepted_endpoints,15137
baltrum,exceptions,23
baltrum,hold_slack_ns,0.098875
baltrum,max_delays_ns,63.332
baltrum,multicycles,24
baltrum,period_ns,8.333
baltrum,power_mw,20.3665
baltrum,setup_slack_ns,0.669436
baltrum,synth_cells,75011
baltrum,timed_endpoints,119411
baltrum,wire_length_um,4.65201e+06
