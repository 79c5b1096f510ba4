name,figure,value
sandperch_mf,bench_bank_latency_spread_cycles,0
sandperch_mf,bench_cycles,37006
sandperch_mf,bench_match_latency_cycles,135
sandperch_mf,bench_match_latency_x16_cycles,16
sandperch_mf,bench_positions_per_cycle,1
sandperch_mf,cell_area_um2,8795.97
sandperch_mf,core_area_um2,42034.1
sandperch_mf,die_area_um2,43873.6
sandperch_mf,excepted_endpoints,0
sandperch_mf,exceptions,1
sandperch_mf,hold_slack_ns,0.003197
sandperch_mf,period_ns,1
sandperch_mf,power_mw,129.343
sandperch_mf,setup_slack_ns,0.009641
sandperch_mf,synth_cells,60946
sandperch_mf,timed_endpoints,45964
sandperch_mf,wire_length_um,718111
