name,figure,value
torugart_psb,bench_busy_feedback_per_kcycle,500
torugart_psb,bench_busy_selections_per_kcycle,1000
torugart_psb,bench_cycles,5152
torugart_psb,bench_desc_latency_cycles,8
torugart_psb,bench_feedback_per_kcycle,500
torugart_psb,bench_line_rate_confined_selections_per_kcycle,996
torugart_psb,bench_line_rate_selections_per_kcycle,1000
torugart_psb,bench_low_range_selections_per_kcycle,1000
torugart_psb,bench_one_plane_selections_per_kcycle,481
torugart_psb,bench_reseeded_feedback_per_kcycle,500
torugart_psb,bench_reseeded_selections_per_kcycle,1000
torugart_psb,bench_seed5_feedback_per_kcycle,500
torugart_psb,bench_seed5_selections_per_kcycle,1000
torugart_psb,bench_selections_per_kcycle,1000
torugart_psb,bench_thru_latency_cycles,2
torugart_psb,bench_worst_feedback_per_kcycle,333
torugart_psb,bench_worst_selections_per_kcycle,667
torugart_psb,cell_area_um2,13523.5
torugart_psb,core_area_um2,39029.8
torugart_psb,die_area_um2,40832.8
torugart_psb,excepted_endpoints,8766
torugart_psb,exceptions,16
torugart_psb,hold_slack_ns,0.003126
torugart_psb,max_delays_ns,13.111
torugart_psb,period_ns,1.111
torugart_psb,power_mw,182.269
torugart_psb,setup_slack_ns,0.005048
torugart_psb,synth_cells,78421
torugart_psb,timed_endpoints,63044
torugart_psb,wire_length_um,1.18797e+06
