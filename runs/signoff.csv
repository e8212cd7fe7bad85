name,figure,value
sse_tile,bench_block_cycles,8192
sse_tile,bench_idle_end_ns,42079
sse_tile,bench_idle_start_ns,40079
sse_tile,bench_load_end_ns,23301
sse_tile,bench_load_start_ns,15109
sse_tile,cell_area_um2,3875.83
sse_tile,core_area_um2,6760.45
sse_tile,die_area_um2,7120.76
sse_tile,excepted_endpoints,0
sse_tile,exceptions,4
sse_tile,hold_slack_ns,0.008355
sse_tile,period_ns,1
sse_tile,power_mw,10.8169
sse_tile,setup_slack_ns,0.033126
sse_tile,synth_cells,24048
sse_tile,timed_endpoints,16618
sse_tile,wire_length_um,120372
