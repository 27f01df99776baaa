name,figure,value
hje_slice,bench_build_rate,3.4632
hje_slice,bench_cycles,9208
hje_slice,bench_hit_latency_max,14
hje_slice,bench_pass_arrivals,232
hje_slice,bench_pass_reload_build_reads,2
hje_slice,bench_pass_reload_cycles,1784
hje_slice,bench_pass_reload_probe_reads,2
hje_slice,bench_probe_rate,3.9777
hje_slice,bench_probe_ready_low_cycles,23
hje_slice,bench_reload_cycles_under_load,1280
hje_slice,bench_residency_results_duplicated,0
hje_slice,bench_residency_results_lost,0
hje_slice,bench_residency_results_owed,39203
hje_slice,bench_result_backlog_max,69
hje_slice,bench_spill_build_rate,2.6641
hje_slice,bench_spill_w_beats_per_tuple,0.6169
hje_slice,bench_spilled_only_build_rate,1.4579
hje_slice,bench_spilled_only_w_idle_cycles,471
hje_slice,cell_area_um2,8029.63
hje_slice,core_area_um2,32444.6
hje_slice,die_area_um2,32444.6
hje_slice,excepted_endpoints,0
hje_slice,exceptions,2
hje_slice,hold_slack_ns,0.003645
hje_slice,period_ns,0.709
hje_slice,power_mw,106.955
hje_slice,setup_slack_ns,0.01207
hje_slice,synth_cells,36442
hje_slice,timed_endpoints,54352
hje_slice,wire_length_um,481010
hje_top,bench_build_rate,3.4632
hje_top,bench_cycles,9208
hje_top,bench_hit_latency_max,14
hje_top,bench_pass_arrivals,232
hje_top,bench_pass_reload_build_reads,2
hje_top,bench_pass_reload_cycles,1784
hje_top,bench_pass_reload_probe_reads,2
hje_top,bench_probe_rate,3.9777
hje_top,bench_probe_ready_low_cycles,23
hje_top,bench_reload_cycles_under_load,1280
hje_top,bench_residency_results_duplicated,0
hje_top,bench_residency_results_lost,0
hje_top,bench_residency_results_owed,39203
hje_top,bench_result_backlog_max,69
hje_top,bench_spill_build_rate,2.6641
hje_top,bench_spill_w_beats_per_tuple,0.6169
hje_top,bench_spilled_only_build_rate,1.4579
hje_top,bench_spilled_only_w_idle_cycles,471
hje_top,cell_area_um2,21783.7
hje_top,core_area_um2,353389
hje_top,die_area_um2,353389
hje_top,excepted_endpoints,418
hje_top,exceptions,15
hje_top,hold_slack_ns,0.003141
hje_top,max_delays_ns,44.754
hje_top,period_ns,0.709
hje_top,power_mw,907.303
hje_top,setup_slack_ns,0.003554
hje_top,synth_cells,73334
hje_top,timed_endpoints,155004
hje_top,wire_length_um,3.00988e+06
