name,figure,value
burst_equalizer,bench_cycles_per_burst,1941
burst_equalizer,cell_area_um2,1.59505e+06
burst_equalizer,core_area_um2,3.75205e+06
burst_equalizer,die_area_um2,3.81286e+06
burst_equalizer,excepted_endpoints,12892
burst_equalizer,exceptions,10
burst_equalizer,hold_slack_ns,0.050193
burst_equalizer,max_delays_ns,8
burst_equalizer,period_ns,8.547
burst_equalizer,power_mw,75.1967
burst_equalizer,setup_slack_ns,0.114059
burst_equalizer,synth_cells,164893
burst_equalizer,timed_endpoints,57362
burst_equalizer,wire_length_um,4.3064e+06
burst_equalizer_eco,bench_cycles_per_burst,1941
burst_equalizer_eco,cell_area_um2,1.59761e+06
burst_equalizer_eco,core_area_um2,3.75205e+06
burst_equalizer_eco,die_area_um2,3.81286e+06
burst_equalizer_eco,excepted_endpoints,12892
burst_equalizer_eco,exceptions,10
burst_equalizer_eco,hold_slack_ns,0.037739
burst_equalizer_eco,max_delays_ns,8
burst_equalizer_eco,period_ns,8.547
burst_equalizer_eco,power_mw,75.186
burst_equalizer_eco,setup_slack_ns,0.156055
burst_equalizer_eco,synth_cells,164893
burst_equalizer_eco,timed_endpoints,57362
burst_equalizer_eco,wire_length_um,4.30823e+06
