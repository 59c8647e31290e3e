name,figure,value
burst_equalizer,bench_cycles_per_burst,1941
burst_equalizer,cell_area_um2,1.58547e+06
burst_equalizer,core_area_um2,3.73546e+06
burst_equalizer,die_area_um2,3.79613e+06
burst_equalizer,excepted_endpoints,12892
burst_equalizer,exceptions,10
burst_equalizer,hold_slack_ns,0.05111
burst_equalizer,max_delays_ns,8
burst_equalizer,period_ns,8.547
burst_equalizer,power_mw,74.6815
burst_equalizer,setup_slack_ns,0.013894
burst_equalizer,synth_cells,163245
burst_equalizer,timed_endpoints,57286
burst_equalizer,wire_length_um,4.30739e+06
