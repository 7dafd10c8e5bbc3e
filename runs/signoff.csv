name,figure,value
evsched,bench_full_pass_cycles,63
evsched,bench_idle_end_ns,105358
evsched,bench_idle_start_ns,103134
evsched,bench_load_end_ns,107064
evsched,bench_load_start_ns,105713
evsched,bench_mark_lanes,12
evsched,bench_mark_rate,11.977
evsched,bench_return_latency,7
evsched,cell_area_um2,13097.9
evsched,core_area_um2,46363.4
evsched,die_area_um2,47311.5
evsched,excepted_endpoints,10882
evsched,exceptions,16
evsched,hold_slack_ns,0.009196
evsched,mark_efficiency,0.998083
evsched,max_delays_ns,1.111
evsched,period_ns,1.111
evsched,power_mw,37.6524
evsched,setup_slack_ns,0.043076
evsched,synth_cells,74938
evsched,timed_endpoints,57520
evsched,wire_length_um,791933
evsched_b,bench_full_pass_cycles,63
evsched_b,bench_idle_end_ns,105358
evsched_b,bench_idle_start_ns,103134
evsched_b,bench_load_end_ns,107064
evsched_b,bench_load_start_ns,105713
evsched_b,bench_mark_lanes,12
evsched_b,bench_mark_rate,11.977
evsched_b,bench_return_latency,7
evsched_b,cell_area_um2,13110.1
evsched_b,core_area_um2,46363.4
evsched_b,die_area_um2,47311.5
evsched_b,eco_cells_touched,406
evsched_b,excepted_endpoints,10882
evsched_b,exceptions,16
evsched_b,hold_slack_ns,0.006123
evsched_b,mark_efficiency,0.998083
evsched_b,max_delays_ns,1.111
evsched_b,period_ns,1.111
evsched_b,power_mw,37.6519
evsched_b,setup_slack_ns,0.043082
evsched_b,synth_cells,74938
evsched_b,timed_endpoints,57520
evsched_b,wire_length_um,792057
evsched_c,bench_full_pass_cycles,63
evsched_c,bench_idle_end_ns,105358
evsched_c,bench_idle_start_ns,103134
evsched_c,bench_load_end_ns,107064
evsched_c,bench_load_start_ns,105713
evsched_c,bench_mark_lanes,12
evsched_c,bench_mark_rate,11.977
evsched_c,bench_return_latency,7
evsched_c,cell_area_um2,13110.7
evsched_c,core_area_um2,46363.4
evsched_c,die_area_um2,47311.5
evsched_c,eco_cells_touched,7
evsched_c,excepted_endpoints,10874
evsched_c,exceptions,16
evsched_c,hold_slack_ns,0.006123
evsched_c,mark_efficiency,0.998083
evsched_c,max_delays_ns,1.111
evsched_c,period_ns,1.111
evsched_c,power_mw,37.6544
evsched_c,setup_slack_ns,0.043082
evsched_c,synth_cells,74632
evsched_c,timed_endpoints,57520
evsched_c,wire_length_um,792074
evsched_compact,bench_full_pass_cycles,63
evsched_compact,bench_idle_end_ns,105358
evsched_compact,bench_idle_start_ns,103134
evsched_compact,bench_load_end_ns,107064
evsched_compact,bench_load_start_ns,105713
evsched_compact,bench_mark_lanes,12
evsched_compact,bench_mark_rate,11.977
evsched_compact,bench_return_latency,7
evsched_compact,cell_area_um2,13942
evsched_compact,core_area_um2,38601.6
evsched_compact,die_area_um2,39467.1
evsched_compact,excepted_endpoints,10882
evsched_compact,exceptions,16
evsched_compact,hold_slack_ns,0.007564
evsched_compact,mark_efficiency,0.998083
evsched_compact,max_delays_ns,1.111
evsched_compact,period_ns,1.111
evsched_compact,power_mw,38.3094
evsched_compact,setup_slack_ns,0.036507
evsched_compact,synth_cells,74938
evsched_compact,timed_endpoints,57520
evsched_compact,wire_length_um,771474
evsched_d,bench_full_pass_cycles,63
evsched_d,bench_idle_end_ns,105358
evsched_d,bench_idle_start_ns,103134
evsched_d,bench_load_end_ns,107064
evsched_d,bench_load_start_ns,105713
evsched_d,bench_mark_lanes,12
evsched_d,bench_mark_rate,11.977
evsched_d,bench_return_latency,7
evsched_d,cell_area_um2,13897
evsched_d,core_area_um2,46363.4
evsched_d,die_area_um2,47311.5
evsched_d,excepted_endpoints,10874
evsched_d,exceptions,16
evsched_d,hold_slack_ns,0.007135
evsched_d,mark_efficiency,0.998083
evsched_d,max_delays_ns,1.111
evsched_d,period_ns,1.111
evsched_d,power_mw,37.5408
evsched_d,setup_slack_ns,0.055798
evsched_d,synth_cells,74632
evsched_d,timed_endpoints,57528
evsched_d,wire_length_um,792951
evsched_fast,bench_full_pass_cycles,63
evsched_fast,bench_idle_end_ns,105358
evsched_fast,bench_idle_start_ns,103134
evsched_fast,bench_load_end_ns,107064
evsched_fast,bench_load_start_ns,105713
evsched_fast,bench_mark_lanes,12
evsched_fast,bench_mark_rate,11.977
evsched_fast,bench_return_latency,7
evsched_fast,cell_area_um2,13786.4
evsched_fast,core_area_um2,46363.4
evsched_fast,die_area_um2,47311.5
evsched_fast,excepted_endpoints,10882
evsched_fast,exceptions,16
evsched_fast,hold_slack_ns,0.007011
evsched_fast,mark_efficiency,0.998083
evsched_fast,max_delays_ns,1
evsched_fast,period_ns,1
evsched_fast,power_mw,41.5914
evsched_fast,setup_slack_ns,0.029741
evsched_fast,synth_cells,74205
evsched_fast,timed_endpoints,57520
evsched_fast,wire_length_um,793746
