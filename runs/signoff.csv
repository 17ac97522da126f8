name,figure,value
anole_ren,bench_copy_dispatch_latency_cycles,6
anole_ren,bench_copy_uops_per_cycle,8
anole_ren,bench_cycles,3275
anole_ren,bench_dispatch_latency_cycles,6
anole_ren,bench_free_wait_mean_cycles,0
anole_ren,bench_free_wait_worst_cycles,0
anole_ren,bench_full_free_wait_mean_cycles,1.003
anole_ren,bench_full_free_wait_worst_cycles,6
anole_ren,bench_full_occupancy_registers,223.2
anole_ren,bench_longest_free_wait,6
anole_ren,bench_occupancy_registers,197.4
anole_ren,bench_release_burst,4
anole_ren,bench_squash_latency_cycles,4
anole_ren,bench_sweep_cycles,7106
anole_ren,bench_sweep_rounds,13
anole_ren,bench_uops_per_cycle,8
anole_ren,cell_area_um2,25730.1
anole_ren,core_area_um2,91044.5
anole_ren,die_area_um2,93745
anole_ren,excepted_endpoints,67392
anole_ren,exceptions,21
anole_ren,hold_slack_ns,0.011131
anole_ren,max_delays_ns,16.1428
anole_ren,period_ns,1.0714
anole_ren,power_mw,113.555
anole_ren,setup_slack_ns,0.016048
anole_ren,synth_cells,134900
anole_ren,timed_endpoints,74370
anole_ren,wire_length_um,2.18349e+06
anole_ren_eco,bench_copy_dispatch_latency_cycles,6
anole_ren_eco,bench_copy_uops_per_cycle,8
anole_ren_eco,bench_cycles,3275
anole_ren_eco,bench_dispatch_latency_cycles,6
anole_ren_eco,bench_free_wait_mean_cycles,0
anole_ren_eco,bench_free_wait_worst_cycles,0
anole_ren_eco,bench_full_free_wait_mean_cycles,0.987
anole_ren_eco,bench_full_free_wait_worst_cycles,5
anole_ren_eco,bench_full_occupancy_registers,221.8
anole_ren_eco,bench_longest_free_wait,6
anole_ren_eco,bench_occupancy_registers,197.5
anole_ren_eco,bench_release_burst,4
anole_ren_eco,bench_squash_latency_cycles,4
anole_ren_eco,bench_sweep_cycles,8205
anole_ren_eco,bench_sweep_rounds,15
anole_ren_eco,bench_uops_per_cycle,8
anole_ren_eco,cell_area_um2,23397.3
anole_ren_eco,core_area_um2,86165.2
anole_ren_eco,die_area_um2,88792.9
anole_ren_eco,excepted_endpoints,30612
anole_ren_eco,exceptions,20
anole_ren_eco,hold_slack_ns,0.005748
anole_ren_eco,max_delays_ns,11.0714
anole_ren_eco,period_ns,1.0714
anole_ren_eco,power_mw,109.951
anole_ren_eco,setup_slack_ns,0.033106
anole_ren_eco,synth_cells,118897
anole_ren_eco,timed_endpoints,65581
anole_ren_eco,wire_length_um,2.02391e+06
