name,figure,value
tc_slice,bench_bist_cycles,10278
tc_slice,bench_credit_wait_cycles,0
tc_slice,bench_hit_latency_cycles,13
tc_slice,bench_miss_rate_permille,112
tc_slice,bench_quads_per_kcycle,888
tc_slice,bench_quads_per_kcycle_four_lines,707
tc_slice,bench_quads_per_kcycle_hits,928
tc_slice,bench_workload_end_ns,5553
tc_slice,bench_workload_start_ns,2826
tc_slice,cell_area_um2,5506.15
tc_slice,core_area_um2,16607
tc_slice,die_area_um2,16731.8
tc_slice,excepted_endpoints,0
tc_slice,exceptions,8
tc_slice,hold_slack_ns,-0.005658
tc_slice,period_ns,0.909
tc_slice,power_mw,23.0823
tc_slice,setup_slack_ns,-0.090211
tc_slice,synth_cells,38926
tc_slice,timed_endpoints,33656
tc_slice,wire_length_um,353833
