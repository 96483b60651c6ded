name,figure,value
lstm_engine,bench_idle_end_ns,6850
lstm_engine,bench_idle_start_ns,178
lstm_engine,bench_steady_end_ns,30129
lstm_engine,bench_steady_start_ns,17052
lstm_engine,bench_step_cycles,2240
lstm_engine,cell_area_um2,8633.63
lstm_engine,core_area_um2,146832
lstm_engine,die_area_um2,153720
lstm_engine,excepted_endpoints,0
lstm_engine,exceptions,1
lstm_engine,hold_slack_ns,0.002147
lstm_engine,period_ns,0.833
lstm_engine,power_mw,175.546
lstm_engine,setup_slack_ns,0
lstm_engine,synth_cells,46560
lstm_engine,timed_endpoints,77498
lstm_engine,wire_length_um,683786
lstm_engine_eco,bench_idle_end_ns,6850
lstm_engine_eco,bench_idle_start_ns,178
lstm_engine_eco,bench_steady_end_ns,30129
lstm_engine_eco,bench_steady_start_ns,17052
lstm_engine_eco,bench_step_cycles,2240
lstm_engine_eco,cell_area_um2,9123.55
lstm_engine_eco,core_area_um2,146832
lstm_engine_eco,die_area_um2,153720
lstm_engine_eco,excepted_endpoints,0
lstm_engine_eco,exceptions,2
lstm_engine_eco,hold_slack_ns,0.002016
lstm_engine_eco,period_ns,0.833
lstm_engine_eco,power_mw,177.524
lstm_engine_eco,setup_slack_ns,0
lstm_engine_eco,synth_cells,45816
lstm_engine_eco,timed_endpoints,63110
lstm_engine_eco,wire_length_um,682805
lstm_tile,bench_idle_end_ns,6850
lstm_tile,bench_idle_start_ns,178
lstm_tile,bench_steady_end_ns,30129
lstm_tile,bench_steady_start_ns,17052
lstm_tile,bench_step_cycles,2240
lstm_tile,cell_area_um2,4271.23
lstm_tile,core_area_um2,6580.83
lstm_tile,die_area_um2,6990
lstm_tile,excepted_endpoints,0
lstm_tile,exceptions,1
lstm_tile,hold_slack_ns,0.004444
lstm_tile,period_ns,0.833
lstm_tile,power_mw,6.43304
lstm_tile,setup_slack_ns,0.022371
lstm_tile,synth_cells,31716
lstm_tile,timed_endpoints,14296
lstm_tile,wire_length_um,122121
lstm_tile_eco,bench_idle_end_ns,6850
lstm_tile_eco,bench_idle_start_ns,178
lstm_tile_eco,bench_steady_end_ns,30129
lstm_tile_eco,bench_steady_start_ns,17052
lstm_tile_eco,bench_step_cycles,2240
lstm_tile_eco,cell_area_um2,4337.38
lstm_tile_eco,core_area_um2,6580.83
lstm_tile_eco,die_area_um2,6990
lstm_tile_eco,excepted_endpoints,0
lstm_tile_eco,exceptions,2
lstm_tile_eco,hold_slack_ns,0.004184
lstm_tile_eco,period_ns,0.833
lstm_tile_eco,power_mw,6.58691
lstm_tile_eco,setup_slack_ns,0.01976
lstm_tile_eco,synth_cells,31716
lstm_tile_eco,timed_endpoints,11460
lstm_tile_eco,wire_length_um,124155
