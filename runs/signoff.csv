name,figure,value
evsched,bench_idle_end_ns,105358
evsched,bench_idle_start_ns,103134
evsched,bench_load_end_ns,107082
evsched,bench_load_start_ns,105713
evsched,bench_mark_lanes,12
evsched,bench_mark_rate,11.977
evsched,bench_return_latency,7
evsched,cell_area_um2,12896.8
evsched,core_area_um2,46363.4
evsched,die_area_um2,47311.5
evsched,excepted_endpoints,10958
evsched,exceptions,16
evsched,hold_slack_ns,0.007991
evsched,mark_efficiency,0.998083
evsched,max_delays_ns,1.111
evsched,period_ns,1.111
evsched,power_mw,37.9171
evsched,setup_slack_ns,0.041703
evsched,synth_cells,72759
evsched,timed_endpoints,57420
evsched,wire_length_um,760237
evsched_b,bench_idle_end_ns,105358
evsched_b,bench_idle_start_ns,103134
evsched_b,bench_load_end_ns,107082
evsched_b,bench_load_start_ns,105713
evsched_b,bench_mark_lanes,12
evsched_b,bench_mark_rate,11.977
evsched_b,bench_return_latency,7
evsched_b,cell_area_um2,12909
evsched_b,core_area_um2,46363.4
evsched_b,die_area_um2,47311.5
evsched_b,eco_cells_touched,304
evsched_b,excepted_endpoints,10958
evsched_b,exceptions,16
evsched_b,hold_slack_ns,0.005422
evsched_b,mark_efficiency,0.998083
evsched_b,max_delays_ns,1.111
evsched_b,period_ns,1.111
evsched_b,power_mw,37.9173
evsched_b,setup_slack_ns,0.041705
evsched_b,synth_cells,72759
evsched_b,timed_endpoints,57420
evsched_b,wire_length_um,760308
evsched_c,bench_idle_end_ns,105358
evsched_c,bench_idle_start_ns,103134
evsched_c,bench_load_end_ns,107082
evsched_c,bench_load_start_ns,105713
evsched_c,bench_mark_lanes,12
evsched_c,bench_mark_rate,11.977
evsched_c,bench_return_latency,7
evsched_c,cell_area_um2,12909.6
evsched_c,core_area_um2,46363.4
evsched_c,die_area_um2,47311.5
evsched_c,eco_cells_touched,7
evsched_c,excepted_endpoints,10950
evsched_c,exceptions,16
evsched_c,hold_slack_ns,0.005422
evsched_c,mark_efficiency,0.998083
evsched_c,max_delays_ns,1.111
evsched_c,period_ns,1.111
evsched_c,power_mw,37.9202
evsched_c,setup_slack_ns,0.041705
evsched_c,synth_cells,72510
evsched_c,timed_endpoints,57420
evsched_c,wire_length_um,762276
evsched_compact,bench_idle_end_ns,105358
evsched_compact,bench_idle_start_ns,103134
evsched_compact,bench_load_end_ns,107082
evsched_compact,bench_load_start_ns,105713
evsched_compact,bench_mark_lanes,12
evsched_compact,bench_mark_rate,11.977
evsched_compact,bench_return_latency,7
evsched_compact,cell_area_um2,13684.9
evsched_compact,core_area_um2,38601.6
evsched_compact,die_area_um2,39467.1
evsched_compact,excepted_endpoints,10958
evsched_compact,exceptions,16
evsched_compact,hold_slack_ns,0.007938
evsched_compact,mark_efficiency,0.998083
evsched_compact,max_delays_ns,1.111
evsched_compact,period_ns,1.111
evsched_compact,power_mw,37.9692
evsched_compact,setup_slack_ns,0.048146
evsched_compact,synth_cells,72759
evsched_compact,timed_endpoints,57420
evsched_compact,wire_length_um,734634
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
evsched_fast,bench_idle_end_ns,105358
evsched_fast,bench_idle_start_ns,103134
evsched_fast,bench_load_end_ns,107082
evsched_fast,bench_load_start_ns,105713
evsched_fast,bench_mark_lanes,12
evsched_fast,bench_mark_rate,11.977
evsched_fast,bench_return_latency,7
evsched_fast,cell_area_um2,13429.3
evsched_fast,core_area_um2,46363.4
evsched_fast,die_area_um2,47311.5
evsched_fast,excepted_endpoints,10958
evsched_fast,exceptions,16
evsched_fast,hold_slack_ns,0.005899
evsched_fast,mark_efficiency,0.998083
evsched_fast,max_delays_ns,1
evsched_fast,period_ns,1
evsched_fast,power_mw,41.9655
evsched_fast,setup_slack_ns,0.04038
evsched_fast,synth_cells,72560
evsched_fast,timed_endpoints,57420
evsched_fast,wire_length_um,775535
