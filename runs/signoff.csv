name,figure,value
anole_ren,bench_cycles,2168
anole_ren,bench_dispatch_latency_cycles,5
anole_ren,bench_longest_free_wait,6
anole_ren,bench_release_burst,4
anole_ren,bench_squash_latency_cycles,4
anole_ren,bench_sweep_cycles,8676
anole_ren,bench_sweep_rounds,15
anole_ren,bench_uops_per_cycle,8
anole_ren,cell_area_um2,22673.2
anole_ren,core_area_um2,86165.2
anole_ren,die_area_um2,88792.9
anole_ren,hold_slack_ns,0.0111
anole_ren,period_ns,1.0718
anole_ren,power_mw,105.677
anole_ren,setup_slack_ns,-0.067611
anole_ren,synth_cells,120946
anole_ren,wire_length_um,2.02596e+06
