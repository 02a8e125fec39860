name,figure,value
smem,bench_cycles,4911
smem,bench_read_latency_cycles,7
smem,bench_read_tiles_per_kcycle,1000
smem,bench_write_tiles_per_kcycle,1000
smem,cell_area_um2,12485.7
smem,core_area_um2,47044.8
smem,die_area_um2,47516.4
smem,excepted_endpoints,544
smem,exceptions,10
smem,hold_slack_ns,0.011164
smem,max_delays_ns,0.937
smem,period_ns,0.937
smem,power_mw,83.8717
smem,setup_slack_ns,0.026486
smem,synth_cells,50004
smem,timed_endpoints,111752
smem,wire_length_um,1.57159e+06
smem64,bench_cycles,5594
smem64,bench_read_latency_cycles,7
smem64,bench_read_tiles_per_kcycle,1000
smem64,bench_write_tiles_per_kcycle,1000
smem64,cell_area_um2,11958.3
smem64,core_area_um2,70334.9
smem64,die_area_um2,70911.3
smem64,excepted_endpoints,800
smem64,exceptions,10
smem64,hold_slack_ns,0.011784
smem64,max_delays_ns,0.937
smem64,period_ns,0.937
smem64,power_mw,108.2
smem64,setup_slack_ns,0.020689
smem64,synth_cells,48878
smem64,timed_endpoints,103000
smem64,wire_length_um,1.9728e+06
smem_1200,bench_cycles,5113
smem_1200,bench_read_latency_cycles,7
smem_1200,bench_read_tiles_per_kcycle,1000
smem_1200,bench_write_tiles_per_kcycle,1000
smem_1200,cell_area_um2,12538.8
smem_1200,core_area_um2,47044.8
smem_1200,die_area_um2,47516.4
smem_1200,excepted_endpoints,800
smem_1200,exceptions,10
smem_1200,hold_slack_ns,0.011292
smem_1200,max_delays_ns,0.833
smem_1200,period_ns,0.833
smem_1200,power_mw,95.1801
smem_1200,setup_slack_ns,0.028128
smem_1200,synth_cells,50112
smem_1200,timed_endpoints,112100
smem_1200,wire_length_um,1.53591e+06
smem_eco1,bench_cycles,5039
smem_eco1,bench_read_latency_cycles,7
smem_eco1,bench_read_tiles_per_kcycle,1000
smem_eco1,bench_write_tiles_per_kcycle,1000
smem_eco1,cell_area_um2,12550.1
smem_eco1,core_area_um2,47044.8
smem_eco1,die_area_um2,47516.4
smem_eco1,excepted_endpoints,800
smem_eco1,exceptions,10
smem_eco1,hold_slack_ns,0.011191
smem_eco1,max_delays_ns,0.937
smem_eco1,period_ns,0.937
smem_eco1,power_mw,83.2592
smem_eco1,setup_slack_ns,0.026557
smem_eco1,synth_cells,50398
smem_eco1,timed_endpoints,112076
smem_eco1,wire_length_um,1.57904e+06
