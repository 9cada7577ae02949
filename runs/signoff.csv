name,figure,value
tc_slice,bench_bist_cycles,10281
tc_slice,bench_credit_wait_cycles,0
tc_slice,bench_hit_latency_cycles,15
tc_slice,bench_miss_rate_permille,110
tc_slice,bench_quads_per_kcycle,888
tc_slice,bench_quads_per_kcycle_four_lines,705
tc_slice,bench_quads_per_kcycle_hits,935
tc_slice,bench_workload_end_ns,5562
tc_slice,bench_workload_start_ns,2835
tc_slice,cell_area_um2,5260.16
tc_slice,core_area_um2,16607
tc_slice,die_area_um2,16731.8
tc_slice,excepted_endpoints,0
tc_slice,exceptions,7
tc_slice,hold_slack_ns,0.010023
tc_slice,period_ns,0.909
tc_slice,power_mw,35.106
tc_slice,setup_slack_ns,0.011397
tc_slice,synth_cells,38843
tc_slice,timed_endpoints,33788
tc_slice,wire_length_um,327754
tc_top,bench_bist_cycles,10281
tc_top,bench_credit_wait_cycles,0
tc_top,bench_hit_latency_cycles,15
tc_top,bench_miss_rate_permille,110
tc_top,bench_quads_per_kcycle,888
tc_top,bench_quads_per_kcycle_four_lines,705
tc_top,bench_quads_per_kcycle_hits,935
tc_top,bench_workload_end_ns,5562
tc_top,bench_workload_start_ns,2835
tc_top,cell_area_um2,14577.8
tc_top,core_area_um2,97861.4
tc_top,die_area_um2,98278.5
tc_top,excepted_endpoints,1846
tc_top,exceptions,43
tc_top,hold_slack_ns,-0.055573
tc_top,max_delays_ns,0.909
tc_top,multicycles,28
tc_top,period_ns,0.909
tc_top,power_mw,223.677
tc_top,setup_slack_ns,-0.171419
tc_top,synth_cells,64868
tc_top,timed_endpoints,118943
tc_top,wire_length_um,2.07778e+06
