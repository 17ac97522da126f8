name,figure,value
anole_ren,bench_cycles,2168
anole_ren,bench_dispatch_latency_cycles,5
anole_ren,bench_longest_free_wait,6
anole_ren,bench_release_burst,4
anole_ren,bench_squash_latency_cycles,4
anole_ren,bench_sweep_cycles,8676
anole_ren,bench_sweep_rounds,15
anole_ren,bench_uops_per_cycle,8
anole_ren,cell_area_um2,22790.5
anole_ren,core_area_um2,86165.2
anole_ren,die_area_um2,88792.9
anole_ren,excepted_endpoints,27954
anole_ren,exceptions,20
anole_ren,hold_slack_ns,0.011358
anole_ren,max_delays_ns,11.0718
anole_ren,period_ns,1.0718
anole_ren,power_mw,107.104
anole_ren,setup_slack_ns,-0.001973
anole_ren,synth_cells,123013
anole_ren,timed_endpoints,60679
anole_ren,wire_length_um,2.07755e+06
