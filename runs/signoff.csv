name,figure,value
gse_cluster,bench_cycles,24320
gse_cluster,bench_drain_latency_max_cycles,3573
gse_cluster,bench_expansions_per_kcycle,3000
gse_cluster,bench_expansions_with_overflow_pct,13.04
gse_cluster,bench_filter_overflow_pct,1.79
gse_cluster,bench_hop_max_cycles,9
gse_cluster,cell_area_um2,6369.72
gse_cluster,core_area_um2,212139
gse_cluster,die_area_um2,214163
gse_cluster,excepted_endpoints,8
gse_cluster,exceptions,8
gse_cluster,hold_slack_ns,0.002378
gse_cluster,max_delays_ns,0.909
gse_cluster,period_ns,0.909
gse_cluster,power_mw,787.079
gse_cluster,setup_slack_ns,0.00737
gse_cluster,synth_cells,27306
gse_cluster,timed_endpoints,42098
gse_cluster,wire_length_um,786098
gse_engine,bench_cycles,24320
gse_engine,bench_drain_latency_max_cycles,3573
gse_engine,bench_expansions_per_kcycle,3000
gse_engine,bench_expansions_with_overflow_pct,13.04
gse_engine,bench_filter_overflow_pct,1.79
gse_engine,bench_hop_max_cycles,9
gse_engine,cell_area_um2,11815.7
gse_engine,core_area_um2,27266.5
gse_engine,die_area_um2,27669.6
gse_engine,excepted_endpoints,0
gse_engine,exceptions,2
gse_engine,hold_slack_ns,0.002343
gse_engine,period_ns,0.909
gse_engine,power_mw,129.097
gse_engine,setup_slack_ns,0.004398
gse_engine,synth_cells,64923
gse_engine,timed_endpoints,53636
gse_engine,wire_length_um,714925
