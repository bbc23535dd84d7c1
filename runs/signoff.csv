name,figure,value
gbb,bench_ms_cycles,1033
gbb,bench_replay_end_ns,4.14612e+06
gbb,bench_replay_start_ns,4.01985e+06
gbb,cell_area_um2,927465
gbb,core_area_um2,3.46022e+06
gbb,die_area_um2,3.54296e+06
gbb,excepted_endpoints,2294
gbb,exceptions,14
gbb,hold_slack_ns,0.012964
gbb,max_delays_ns,7.41
gbb,period_ns,7.637
gbb,power_mw,31.7947
gbb,setup_slack_ns,0.376734
gbb,synth_cells,48015
gbb,timed_endpoints,29168
gbb,wire_length_um,3.45199e+06
gbb_capture_fix,bench_ms_cycles,1033
gbb_capture_fix,bench_replay_end_ns,4.14292e+06
gbb_capture_fix,bench_replay_start_ns,4.02042e+06
gbb_capture_fix,cell_area_um2,943942
gbb_capture_fix,core_area_um2,3.46022e+06
gbb_capture_fix,die_area_um2,3.54296e+06
gbb_capture_fix,excepted_endpoints,2372
gbb_capture_fix,exceptions,14
gbb_capture_fix,hold_slack_ns,0.016323
gbb_capture_fix,max_delays_ns,7.41
gbb_capture_fix,period_ns,7.41
gbb_capture_fix,power_mw,32.5215
gbb_capture_fix,setup_slack_ns,0.102204
gbb_capture_fix,synth_cells,48272
gbb_capture_fix,timed_endpoints,29282
gbb_capture_fix,wire_length_um,3.43702e+06
gbb_compact,bench_ms_cycles,1032
gbb_compact,bench_replay_end_ns,4.14282e+06
gbb_compact,bench_replay_start_ns,4.02042e+06
gbb_compact,cell_area_um2,919262
gbb_compact,core_area_um2,3.07864e+06
gbb_compact,die_area_um2,3.15672e+06
gbb_compact,excepted_endpoints,2562
gbb_compact,exceptions,16
gbb_compact,hold_slack_ns,0.103568
gbb_compact,max_delays_ns,7.41
gbb_compact,multicycles,3
gbb_compact,period_ns,7.41
gbb_compact,power_mw,32.5483
gbb_compact,setup_slack_ns,0.299753
gbb_compact,synth_cells,47983
gbb_compact,timed_endpoints,28720
gbb_compact,wire_length_um,3.27421e+06
gbb_eco,bench_ms_cycles,1033
gbb_eco,bench_replay_end_ns,4.14292e+06
gbb_eco,bench_replay_start_ns,4.02042e+06
gbb_eco,cell_area_um2,927465
gbb_eco,core_area_um2,3.46022e+06
gbb_eco,die_area_um2,3.54296e+06
gbb_eco,excepted_endpoints,2294
gbb_eco,exceptions,14
gbb_eco,hold_slack_ns,0.012964
gbb_eco,max_delays_ns,7.41
gbb_eco,period_ns,7.41
gbb_eco,power_mw,32.7164
gbb_eco,setup_slack_ns,0.149734
gbb_eco,synth_cells,48015
gbb_eco,timed_endpoints,29168
gbb_eco,wire_length_um,3.45199e+06
gbb_fast,bench_ms_cycles,1032
gbb_fast,bench_replay_end_ns,4.13256e+06
gbb_fast,bench_replay_start_ns,4.01724e+06
gbb_fast,cell_area_um2,927877
gbb_fast,core_area_um2,3.46022e+06
gbb_fast,die_area_um2,3.54296e+06
gbb_fast,excepted_endpoints,2294
gbb_fast,exceptions,14
gbb_fast,hold_slack_ns,0.07918
gbb_fast,max_delays_ns,6.98
gbb_fast,period_ns,6.98
gbb_fast,power_mw,34.6249
gbb_fast,setup_slack_ns,0.053842
gbb_fast,synth_cells,48015
gbb_fast,timed_endpoints,29168
gbb_fast,wire_length_um,3.43808e+06
gbb_fix,bench_ms_cycles,1033
gbb_fix,bench_replay_end_ns,4.14292e+06
gbb_fix,bench_replay_start_ns,4.02042e+06
gbb_fix,cell_area_um2,950675
gbb_fix,core_area_um2,3.46022e+06
gbb_fix,die_area_um2,3.54296e+06
gbb_fix,excepted_endpoints,2372
gbb_fix,exceptions,14
gbb_fix,hold_slack_ns,0.099735
gbb_fix,max_delays_ns,7.41
gbb_fix,period_ns,7.41
gbb_fix,power_mw,32.0513
gbb_fix,setup_slack_ns,0.135717
gbb_fix,synth_cells,48045
gbb_fix,timed_endpoints,29282
gbb_fix,wire_length_um,3.4775e+06
gbb_lp,bench_ms_cycles,1033
gbb_lp,bench_replay_end_ns,4.14292e+06
gbb_lp,bench_replay_start_ns,4.02042e+06
gbb_lp,cell_area_um2,948993
gbb_lp,core_area_um2,3.46022e+06
gbb_lp,die_area_um2,3.54296e+06
gbb_lp,excepted_endpoints,2381
gbb_lp,exceptions,14
gbb_lp,hold_slack_ns,0.115522
gbb_lp,max_delays_ns,7.41
gbb_lp,period_ns,7.41
gbb_lp,power_mw,15.7429
gbb_lp,setup_slack_ns,0.115309
gbb_lp,synth_cells,45807
gbb_lp,timed_endpoints,29336
gbb_lp,wire_length_um,3.50225e+06
gbb_metal,bench_ms_cycles,1033
gbb_metal,bench_replay_end_ns,4.14292e+06
gbb_metal,bench_replay_start_ns,4.02042e+06
gbb_metal,cell_area_um2,940124
gbb_metal,core_area_um2,3.46022e+06
gbb_metal,die_area_um2,3.54296e+06
gbb_metal,excepted_endpoints,2372
gbb_metal,exceptions,14
gbb_metal,hold_slack_ns,0.118475
gbb_metal,max_delays_ns,7.41
gbb_metal,period_ns,7.41
gbb_metal,power_mw,32.0257
gbb_metal,setup_slack_ns,0.084028
gbb_metal,synth_cells,48127
gbb_metal,timed_endpoints,29282
gbb_metal,wire_length_um,3.4935e+06
