name,figure,value
sse_tile,bench_load_end_ns,16394
sse_tile,bench_load_start_ns,10
sse_tile,cell_area_um2,3875.83
sse_tile,core_area_um2,6760.45
sse_tile,die_area_um2,7120.76
sse_tile,excepted_endpoints,0
sse_tile,exceptions,4
sse_tile,hold_slack_ns,0.008355
sse_tile,period_ns,1
sse_tile,power_mw,14.3122
sse_tile,setup_slack_ns,0.033126
sse_tile,synth_cells,24048
sse_tile,timed_endpoints,16618
sse_tile,wire_length_um,120372
sse_tile_f1100,bench_load_end_ns,14918
sse_tile_f1100,bench_load_start_ns,9
sse_tile_f1100,cell_area_um2,3892.57
sse_tile_f1100,core_area_um2,6760.45
sse_tile_f1100,die_area_um2,7120.76
sse_tile_f1100,excepted_endpoints,0
sse_tile_f1100,exceptions,4
sse_tile_f1100,hold_slack_ns,0.008739
sse_tile_f1100,period_ns,0.909
sse_tile_f1100,power_mw,16.0248
sse_tile_f1100,setup_slack_ns,0.045128
sse_tile_f1100,synth_cells,24131
sse_tile_f1100,timed_endpoints,16618
sse_tile_f1100,wire_length_um,127274
sse_top,bench_block_cycles,8192
sse_top,bench_idle_end_ns,42080
sse_top,bench_idle_start_ns,40080
sse_top,bench_load_end_ns,23302
sse_top,bench_load_start_ns,15110
sse_top,cell_area_um2,10522.1
sse_top,core_area_um2,86233.4
sse_top,die_area_um2,153517
sse_top,excepted_endpoints,1144
sse_top,exceptions,10
sse_top,hold_slack_ns,0.00023
sse_top,max_delays_ns,1
sse_top,period_ns,1
sse_top,power_mw,214.138
sse_top,setup_slack_ns,0.037028
sse_top,synth_cells,50780
sse_top,timed_endpoints,68776
sse_top,wire_length_um,1.18263e+06
sse_top_eco1,bench_block_cycles,8192
sse_top_eco1,bench_idle_end_ns,42080
sse_top_eco1,bench_idle_start_ns,40080
sse_top_eco1,bench_load_end_ns,23302
sse_top_eco1,bench_load_start_ns,15110
sse_top_eco1,cell_area_um2,10522.1
sse_top_eco1,core_area_um2,86233.4
sse_top_eco1,die_area_um2,153517
sse_top_eco1,excepted_endpoints,1144
sse_top_eco1,exceptions,10
sse_top_eco1,hold_slack_ns,0.008438
sse_top_eco1,max_delays_ns,1
sse_top_eco1,period_ns,1
sse_top_eco1,power_mw,214.141
sse_top_eco1,setup_slack_ns,0.037028
sse_top_eco1,synth_cells,50780
sse_top_eco1,timed_endpoints,68776
sse_top_eco1,wire_length_um,1.18263e+06
sse_top_eco2,bench_block_cycles,8192
sse_top_eco2,bench_idle_end_ns,42080
sse_top_eco2,bench_idle_start_ns,40080
sse_top_eco2,bench_load_end_ns,23302
sse_top_eco2,bench_load_start_ns,15110
sse_top_eco2,bench_window_cases,18
sse_top_eco2,cell_area_um2,10500.1
sse_top_eco2,core_area_um2,86233.4
sse_top_eco2,die_area_um2,153517
sse_top_eco2,excepted_endpoints,1144
sse_top_eco2,exceptions,10
sse_top_eco2,hold_slack_ns,0.008372
sse_top_eco2,max_delays_ns,1
sse_top_eco2,period_ns,1
sse_top_eco2,power_mw,214.064
sse_top_eco2,setup_slack_ns,0.036844
sse_top_eco2,synth_cells,49871
sse_top_eco2,timed_endpoints,68604
sse_top_eco2,wire_length_um,1.17612e+06
sse_top_f1100,bench_block_cycles,8192
sse_top_f1100,bench_idle_end_ns,38543
sse_top_f1100,bench_idle_start_ns,36723
sse_top_f1100,bench_load_end_ns,21455
sse_top_f1100,bench_load_start_ns,14000
sse_top_f1100,cell_area_um2,10405.8
sse_top_f1100,core_area_um2,86233.4
sse_top_f1100,die_area_um2,153517
sse_top_f1100,excepted_endpoints,1144
sse_top_f1100,exceptions,10
sse_top_f1100,hold_slack_ns,0.007702
sse_top_f1100,max_delays_ns,0.909
sse_top_f1100,period_ns,0.909
sse_top_f1100,power_mw,235.755
sse_top_f1100,setup_slack_ns,0.009652
sse_top_f1100,synth_cells,50792
sse_top_f1100,timed_endpoints,68776
sse_top_f1100,wire_length_um,1.14987e+06
sse_top_f1100_eco2,bench_block_cycles,8192
sse_top_f1100_eco2,bench_idle_end_ns,38505
sse_top_f1100_eco2,bench_idle_start_ns,36687
sse_top_f1100_eco2,bench_load_end_ns,21435
sse_top_f1100_eco2,bench_load_start_ns,13989
sse_top_f1100_eco2,bench_window_cases,90
sse_top_f1100_eco2,cell_area_um2,10464.5
sse_top_f1100_eco2,core_area_um2,86233.4
sse_top_f1100_eco2,die_area_um2,153517
sse_top_f1100_eco2,excepted_endpoints,1144
sse_top_f1100_eco2,exceptions,10
sse_top_f1100_eco2,hold_slack_ns,0.006756
sse_top_f1100_eco2,max_delays_ns,0.909
sse_top_f1100_eco2,period_ns,0.909
sse_top_f1100_eco2,power_mw,236.328
sse_top_f1100_eco2,setup_slack_ns,0.016735
sse_top_f1100_eco2,synth_cells,50520
sse_top_f1100_eco2,timed_endpoints,68604
sse_top_f1100_eco2,wire_length_um,1.14526e+06
