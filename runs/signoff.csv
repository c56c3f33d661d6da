name,figure,value
kb_tile,bench_key_rate_pct,100
kb_tile,bench_latency_cycles,8
kb_tile,bench_window_end_ns,14478
kb_tile,bench_window_start_ns,13673
kb_tile,cell_area_um2,7235.89
kb_tile,core_area_um2,12407.6
kb_tile,die_area_um2,12896.6
kb_tile,excepted_endpoints,0
kb_tile,exceptions,2
kb_tile,hold_slack_ns,0.008175
kb_tile,period_ns,0.671
kb_tile,power_mw,34.2785
kb_tile,setup_slack_ns,0.021855
kb_tile,synth_cells,33066
kb_tile,timed_endpoints,42956
kb_tile,wire_length_um,385838
kb_tile_r1_1,bench_key_rate_pct,100
kb_tile_r1_1,bench_tile_latency_cycles,5
kb_tile_r1_1,bench_window_end_ns,2245
kb_tile_r1_1,bench_window_start_ns,1440
kb_tile_r1_1,cell_area_um2,7306.36
kb_tile_r1_1,core_area_um2,12407.6
kb_tile_r1_1,die_area_um2,12896.6
kb_tile_r1_1,excepted_endpoints,0
kb_tile_r1_1,exceptions,2
kb_tile_r1_1,hold_slack_ns,0.008001
kb_tile_r1_1,period_ns,0.671
kb_tile_r1_1,power_mw,34.993
kb_tile_r1_1,setup_slack_ns,0.015132
kb_tile_r1_1,synth_cells,33216
kb_tile_r1_1,timed_endpoints,43348
kb_tile_r1_1,wire_length_um,398997
kb_tile_r1_1_slow_power,bench_key_rate_pct,100
kb_tile_r1_1_slow_power,bench_tile_latency_cycles,5
kb_tile_r1_1_slow_power,bench_window_end_ns,2245
kb_tile_r1_1_slow_power,bench_window_start_ns,1440
kb_tile_r1_1_slow_power,cell_area_um2,7306.36
kb_tile_r1_1_slow_power,core_area_um2,12407.6
kb_tile_r1_1_slow_power,die_area_um2,12896.6
kb_tile_r1_1_slow_power,excepted_endpoints,0
kb_tile_r1_1_slow_power,exceptions,2
kb_tile_r1_1_slow_power,hold_slack_ns,0.008001
kb_tile_r1_1_slow_power,period_ns,0.671
kb_tile_r1_1_slow_power,power_mw,28.756
kb_tile_r1_1_slow_power,setup_slack_ns,0.015132
kb_tile_r1_1_slow_power,synth_cells,33216
kb_tile_r1_1_slow_power,timed_endpoints,43348
kb_tile_r1_1_slow_power,wire_length_um,398997
kb_tile_slow_power,bench_key_rate_pct,100
kb_tile_slow_power,bench_latency_cycles,8
kb_tile_slow_power,bench_window_end_ns,14478
kb_tile_slow_power,bench_window_start_ns,13673
kb_tile_slow_power,cell_area_um2,7235.89
kb_tile_slow_power,core_area_um2,12407.6
kb_tile_slow_power,die_area_um2,12896.6
kb_tile_slow_power,excepted_endpoints,0
kb_tile_slow_power,exceptions,2
kb_tile_slow_power,hold_slack_ns,0.008175
kb_tile_slow_power,period_ns,0.671
kb_tile_slow_power,power_mw,28.1818
kb_tile_slow_power,setup_slack_ns,0.021855
kb_tile_slow_power,synth_cells,33066
kb_tile_slow_power,timed_endpoints,42956
kb_tile_slow_power,wire_length_um,385838
kb_top,bench_key_rate_pct,100
kb_top,bench_latency_cycles,8
kb_top,bench_window_end_ns,14478
kb_top,bench_window_start_ns,13673
kb_top,cell_area_um2,8414.76
kb_top,core_area_um2,240969
kb_top,die_area_um2,243124
kb_top,excepted_endpoints,826
kb_top,exceptions,16
kb_top,hold_slack_ns,0.01518
kb_top,max_delays_ns,0.671
kb_top,period_ns,0.671
kb_top,power_mw,381.305
kb_top,setup_slack_ns,0.011531
kb_top,synth_cells,22299
kb_top,timed_endpoints,63478
kb_top,wire_length_um,2.1493e+06
kb_top_r1_1,bench_key_rate_pct,100
kb_top_r1_1,bench_latency_cycles,8
kb_top_r1_1,bench_window_end_ns,14478
kb_top_r1_1,bench_window_start_ns,13673
kb_top_r1_1,cell_area_um2,8413.04
kb_top_r1_1,core_area_um2,240969
kb_top_r1_1,die_area_um2,243124
kb_top_r1_1,excepted_endpoints,826
kb_top_r1_1,exceptions,16
kb_top_r1_1,hold_slack_ns,0.01518
kb_top_r1_1,max_delays_ns,0.671
kb_top_r1_1,period_ns,0.671
kb_top_r1_1,power_mw,387.023
kb_top_r1_1,setup_slack_ns,0.011509
kb_top_r1_1,synth_cells,22314
kb_top_r1_1,timed_endpoints,63482
kb_top_r1_1,wire_length_um,2.15083e+06
