name,figure,value
gse_dedup,bench_cycles,19098
gse_dedup,bench_egress_words_per_kcycle,1000
gse_dedup,bench_lost_fragments,0
gse_dedup,bench_power_end_ns,61906
gse_dedup,bench_skip_over_limit_lost,0
gse_dedup,bench_skip_recovery_lost,0
gse_dedup,bench_workload_end_ns,58906
gse_dedup,bench_workload_start_ns,700
gse_dedup,cell_area_um2,1.84494e+06
gse_dedup,core_area_um2,5.91573e+06
gse_dedup,die_area_um2,5.96932e+06
gse_dedup,excepted_endpoints,260
gse_dedup,exceptions,17
gse_dedup,hold_slack_ns,0.060363
gse_dedup,max_delays_ns,7.5
gse_dedup,period_ns,7.5
gse_dedup,power_mw,56.132
gse_dedup,setup_slack_ns,0.1084
gse_dedup,synth_cells,95742
gse_dedup,timed_endpoints,86682
gse_dedup,wire_length_um,1.06623e+07
gse_dedup_c32,bench_cycles,23458
gse_dedup_c32,bench_egress_words_per_kcycle,1000
gse_dedup_c32,bench_lost_fragments,0
gse_dedup_c32,bench_power_end_ns,61506
gse_dedup_c32,bench_skip_over_limit_lost,0
gse_dedup_c32,bench_skip_recovery_lost,0
gse_dedup_c32,bench_workload_end_ns,58506
gse_dedup_c32,bench_workload_start_ns,700
gse_dedup_c32,cell_area_um2,1.94113e+06
gse_dedup_c32,core_area_um2,5.96662e+06
gse_dedup_c32,die_area_um2,6.02043e+06
gse_dedup_c32,excepted_endpoints,260
gse_dedup_c32,exceptions,17
gse_dedup_c32,hold_slack_ns,0.101115
gse_dedup_c32,max_delays_ns,7.5
gse_dedup_c32,period_ns,7.5
gse_dedup_c32,power_mw,61.0652
gse_dedup_c32,setup_slack_ns,0.005588
gse_dedup_c32,synth_cells,102412
gse_dedup_c32,timed_endpoints,93638
gse_dedup_c32,wire_length_um,1.04322e+07
gse_dedup_eco1,bench_cycles,16903
gse_dedup_eco1,bench_egress_words_per_kcycle,1000
gse_dedup_eco1,bench_lost_fragments,0
gse_dedup_eco1,bench_power_end_ns,62307
gse_dedup_eco1,bench_skip_recovery_lost,0
gse_dedup_eco1,bench_workload_end_ns,59307
gse_dedup_eco1,bench_workload_start_ns,700
gse_dedup_eco1,cell_area_um2,1.82099e+06
gse_dedup_eco1,core_area_um2,5.91573e+06
gse_dedup_eco1,die_area_um2,5.96932e+06
gse_dedup_eco1,excepted_endpoints,268
gse_dedup_eco1,exceptions,17
gse_dedup_eco1,hold_slack_ns,0.097985
gse_dedup_eco1,max_delays_ns,8.51
gse_dedup_eco1,period_ns,8.51
gse_dedup_eco1,power_mw,94.8582
gse_dedup_eco1,setup_slack_ns,0.117677
gse_dedup_eco1,synth_cells,101357
gse_dedup_eco1,timed_endpoints,83580
gse_dedup_eco1,wire_length_um,1.02113e+07
gse_dedup_eco2,bench_cycles,19098
gse_dedup_eco2,bench_egress_words_per_kcycle,1000
gse_dedup_eco2,bench_lost_fragments,0
gse_dedup_eco2,bench_power_end_ns,61906
gse_dedup_eco2,bench_skip_over_limit_lost,0
gse_dedup_eco2,bench_skip_recovery_lost,0
gse_dedup_eco2,bench_workload_end_ns,58906
gse_dedup_eco2,bench_workload_start_ns,700
gse_dedup_eco2,cell_area_um2,1.73212e+06
gse_dedup_eco2,core_area_um2,5.91573e+06
gse_dedup_eco2,die_area_um2,5.96932e+06
gse_dedup_eco2,excepted_endpoints,264
gse_dedup_eco2,exceptions,17
gse_dedup_eco2,hold_slack_ns,0.09756
gse_dedup_eco2,max_delays_ns,7.5
gse_dedup_eco2,period_ns,7.5
gse_dedup_eco2,power_mw,53.5161
gse_dedup_eco2,setup_slack_ns,0.128497
gse_dedup_eco2,synth_cells,88858
gse_dedup_eco2,timed_endpoints,85557
gse_dedup_eco2,wire_length_um,9.19514e+06
