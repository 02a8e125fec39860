name,figure,value
smem,bench_cycles,4911
smem,bench_read_latency_cycles,7
smem,bench_read_tiles_per_kcycle,1000
smem,bench_write_tiles_per_kcycle,1000
smem,cell_area_um2,12482.3
smem,core_area_um2,47044.8
smem,die_area_um2,47516.4
smem,excepted_endpoints,536
smem,exceptions,10
smem,hold_slack_ns,0.012395
smem,max_delays_ns,0.937
smem,period_ns,0.937
smem,power_mw,83.8651
smem,setup_slack_ns,0.026333
smem,synth_cells,50778
smem,timed_endpoints,91230
smem,wire_length_um,1.57109e+06
