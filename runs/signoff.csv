name,figure,value
vtep_bank,bench_blocked_stream_permille,997
vtep_bank,bench_cycles,353020
vtep_bank,bench_insert_fail_count,3
vtep_bank,bench_sustained_permille,944
vtep_bank,bench_two_blocked_keys_permille,998
vtep_bank,bench_window_end_ns,137252
vtep_bank,bench_window_start_ns,127832
vtep_bank,cell_area_um2,1989.98
vtep_bank,core_area_um2,14318.7
vtep_bank,die_area_um2,14840.3
vtep_bank,excepted_endpoints,0
vtep_bank,exceptions,2
vtep_bank,hold_slack_ns,0.000515
vtep_bank,period_ns,0.941
vtep_bank,power_mw,26.1964
vtep_bank,setup_slack_ns,0.000573
vtep_bank,synth_cells,11291
vtep_bank,timed_endpoints,7530
vtep_bank,wire_length_um,172078
vtep_learner,bench_bd_latency_cycles,12
vtep_learner,bench_blocked_stream_permille,997
vtep_learner,bench_cycles,353020
vtep_learner,bench_dominant_flow_permille,999
vtep_learner,bench_insert_fail_count,3
vtep_learner,bench_peak_permille,1000
vtep_learner,bench_sustained_permille,944
vtep_learner,bench_two_blocked_keys_permille,998
vtep_learner,bench_window_end_ns,137252
vtep_learner,bench_window_start_ns,127832
vtep_learner,cell_area_um2,16706.2
vtep_learner,core_area_um2,174560
vtep_learner,die_area_um2,175839
vtep_learner,excepted_endpoints,1252
vtep_learner,exceptions,15
vtep_learner,hold_slack_ns,-0.460973
vtep_learner,max_delays_ns,0.941
vtep_learner,period_ns,0.941
vtep_learner,power_mw,267.106
vtep_learner,setup_slack_ns,-0.330665
vtep_learner,synth_cells,91109
vtep_learner,timed_endpoints,64509
vtep_learner,wire_length_um,2.11195e+06
