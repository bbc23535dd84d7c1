name,figure,value
gbb,bench_ms_cycles,1033
gbb,bench_replay_end_ns,4.14612e+06
gbb,bench_replay_start_ns,4.01985e+06
gbb,cell_area_um2,923461
gbb,core_area_um2,3.46022e+06
gbb,die_area_um2,3.54296e+06
gbb,excepted_endpoints,2310
gbb,exceptions,14
gbb,hold_slack_ns,0.028002
gbb,max_delays_ns,7.41
gbb,period_ns,7.637
gbb,power_mw,31.154
gbb,setup_slack_ns,0.507302
gbb,synth_cells,48064
gbb,timed_endpoints,29136
gbb,wire_length_um,3.45415e+06
gbb_eco,bench_ms_cycles,1033
gbb_eco,bench_replay_end_ns,4.14292e+06
gbb_eco,bench_replay_start_ns,4.02042e+06
gbb_eco,cell_area_um2,923461
gbb_eco,core_area_um2,3.46022e+06
gbb_eco,die_area_um2,3.54296e+06
gbb_eco,excepted_endpoints,2310
gbb_eco,exceptions,14
gbb_eco,hold_slack_ns,0.028002
gbb_eco,max_delays_ns,7.41
gbb_eco,period_ns,7.41
gbb_eco,power_mw,32.0529
gbb_eco,setup_slack_ns,0.280302
gbb_eco,synth_cells,48064
gbb_eco,timed_endpoints,29136
gbb_eco,wire_length_um,3.45415e+06
