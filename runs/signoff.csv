name,figure,value
ste,bench_cascade_end_ns,3768
ste,bench_cascade_start_ns,3115
ste,bench_level_step_cycles,2
ste,bench_mbist_cycles,5311
ste,bench_mbist_end_ns,8936
ste,bench_mbist_start_ns,828
ste,bench_print_to_election_cycles,7
ste,bench_stop_interval_cycles,1
ste,cell_area_um2,7225.96
ste,core_area_um2,21498.5
ste,die_area_um2,22176.2
ste,excepted_endpoints,1242
ste,exceptions,42
ste,hold_slack_ns,0.007623
ste,max_delays_ns,1.205
ste,period_ns,1.205
ste,power_mw,50.0976
ste,setup_slack_ns,0.010788
ste,synth_cells,57427
ste,timed_endpoints,46890
ste,wire_length_um,383167
ste1024,bench_cascade_end_ns,3828
ste1024,bench_cascade_start_ns,3175
ste1024,bench_level_step_cycles,2
ste1024,bench_mbist_cycles,5312
ste1024,bench_mbist_end_ns,9136
ste1024,bench_mbist_start_ns,888
ste1024,bench_print_to_election_cycles,7
ste1024,bench_stop_interval_cycles,1
ste1024,cell_area_um2,8147.6
ste1024,core_area_um2,25231
ste1024,die_area_um2,25964.6
ste1024,excepted_endpoints,1322
ste1024,exceptions,42
ste1024,hold_slack_ns,0.011818
ste1024,max_delays_ns,1.205
ste1024,period_ns,1.205
ste1024,power_mw,58.6991
ste1024,setup_slack_ns,0.035957
ste1024,synth_cells,65731
ste1024,timed_endpoints,52502
ste1024,wire_length_um,433224
