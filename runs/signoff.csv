name,figure,value
burst_equalizer,bench_cycles_per_burst,1941
burst_equalizer,cell_area_um2,1.2864e+06
burst_equalizer,core_area_um2,3.31887e+06
burst_equalizer,die_area_um2,3.37606e+06
burst_equalizer,excepted_endpoints,11728
burst_equalizer,exceptions,10
burst_equalizer,hold_slack_ns,0.051698
burst_equalizer,max_delays_ns,8
burst_equalizer,period_ns,8.547
burst_equalizer,power_mw,50.3821
burst_equalizer,setup_slack_ns,0.02693
burst_equalizer,synth_cells,126255
burst_equalizer,timed_endpoints,51798
burst_equalizer,wire_length_um,3.6646e+06
burst_equalizer_eco,bench_cycles_per_burst,1941
burst_equalizer_eco,cell_area_um2,1.28867e+06
burst_equalizer_eco,core_area_um2,3.31887e+06
burst_equalizer_eco,die_area_um2,3.37606e+06
burst_equalizer_eco,excepted_endpoints,11728
burst_equalizer_eco,exceptions,10
burst_equalizer_eco,hold_slack_ns,0.051051
burst_equalizer_eco,max_delays_ns,8
burst_equalizer_eco,period_ns,8.547
burst_equalizer_eco,power_mw,50.3872
burst_equalizer_eco,setup_slack_ns,0.107257
burst_equalizer_eco,synth_cells,126255
burst_equalizer_eco,timed_endpoints,51798
burst_equalizer_eco,wire_length_um,3.66617e+06
