name,figure,value
ginan_antenna,bench_arm_refused_reports,12
ginan_antenna,bench_core_reset_longest_ns,94.042
ginan_antenna,bench_core_reset_shortest_ns,94.042
ginan_antenna,bench_core_resets,12
ginan_antenna,bench_end_window_arm_lead,6
ginan_antenna,bench_end_window_arms_refused,4
ginan_antenna,bench_end_window_end_delay,825
ginan_antenna,bench_end_window_errors,8
ginan_antenna,bench_end_window_k,5
ginan_antenna,bench_end_window_timeout_delay,1548
ginan_antenna,bench_repetition_roots,16
ginan_antenna,bench_ring_reset_longest_ns,1
ginan_antenna,bench_ring_reset_shortest_ns,1
ginan_antenna,bench_ring_resets,3
ginan_antenna,bench_root_cycles,256
ginan_antenna,cell_area_um2,672242
ginan_antenna,core_area_um2,1.53038e+06
ginan_antenna,die_area_um2,1.54508e+06
ginan_antenna,excepted_endpoints,0
ginan_antenna,exceptions,4
ginan_antenna,hold_slack_ns,0.090719
ginan_antenna,period_ns,7.2338
ginan_antenna,power_mw,65.6617
ginan_antenna,setup_slack_ns,0.849559
ginan_antenna,synth_cells,33545
ginan_antenna,timed_endpoints,23300
ginan_antenna,wire_length_um,1.39986e+06
ginan_prd,bench_arm_refused_reports,12
ginan_prd,bench_core_reset_longest_ns,94.042
ginan_prd,bench_core_reset_shortest_ns,94.042
ginan_prd,bench_core_resets,12
ginan_prd,bench_end_window_arm_lead,6
ginan_prd,bench_end_window_arms_refused,4
ginan_prd,bench_end_window_end_delay,825
ginan_prd,bench_end_window_errors,8
ginan_prd,bench_end_window_k,5
ginan_prd,bench_end_window_timeout_delay,1548
ginan_prd,bench_repetition_roots,16
ginan_prd,bench_ring_reset_longest_ns,1
ginan_prd,bench_ring_reset_shortest_ns,1
ginan_prd,bench_ring_resets,3
ginan_prd,bench_root_cycles,256
ginan_prd,cell_area_um2,501640
ginan_prd,core_area_um2,7.42053e+06
ginan_prd,die_area_um2,7.4429e+06
ginan_prd,die_aspect,1.80628
ginan_prd,excepted_endpoints,3264
ginan_prd,exceptions,16
ginan_prd,hold_slack_ns,0.089148
ginan_prd,max_delays_ns,32.2338
ginan_prd,period_ns,7.2338
ginan_prd,power_mw,280.622
ginan_prd,setup_slack_ns,0.331589
ginan_prd,synth_cells,20032
ginan_prd,timed_endpoints,24652
ginan_prd,wire_length_um,1.90921e+06
ginan_prd_eco1,bench_core_reset_longest_ns,94.042
ginan_prd_eco1,bench_core_reset_shortest_ns,94.042
ginan_prd_eco1,bench_core_resets,23
ginan_prd_eco1,bench_end_window_arm_lead,6
ginan_prd_eco1,bench_end_window_arms_refused,4
ginan_prd_eco1,bench_end_window_end_delay,825
ginan_prd_eco1,bench_end_window_errors,8
ginan_prd_eco1,bench_end_window_k,5
ginan_prd_eco1,bench_end_window_timeout_delay,1548
ginan_prd_eco1,bench_repetition_roots,16
ginan_prd_eco1,bench_ring_reset_longest_ns,1
ginan_prd_eco1,bench_ring_reset_shortest_ns,1
ginan_prd_eco1,bench_ring_resets,3
ginan_prd_eco1,bench_root_cycles,256
ginan_prd_eco1,cell_area_um2,484145
ginan_prd_eco1,core_area_um2,7.42053e+06
ginan_prd_eco1,die_area_um2,7.4429e+06
ginan_prd_eco1,die_aspect,1.80628
ginan_prd_eco1,excepted_endpoints,3260
ginan_prd_eco1,exceptions,16
ginan_prd_eco1,hold_slack_ns,0.093415
ginan_prd_eco1,max_delays_ns,32.2338
ginan_prd_eco1,period_ns,7.2338
ginan_prd_eco1,power_mw,301.937
ginan_prd_eco1,setup_slack_ns,0.153578
ginan_prd_eco1,synth_cells,20586
ginan_prd_eco1,timed_endpoints,24000
ginan_prd_eco1,wire_length_um,1.86477e+06
ginan_prd_eco2,bench_arm_refused_reports,12
ginan_prd_eco2,bench_core_reset_longest_ns,94.042
ginan_prd_eco2,bench_core_reset_shortest_ns,94.042
ginan_prd_eco2,bench_core_resets,23
ginan_prd_eco2,bench_end_window_arm_lead,6
ginan_prd_eco2,bench_end_window_arms_refused,4
ginan_prd_eco2,bench_end_window_end_delay,825
ginan_prd_eco2,bench_end_window_errors,8
ginan_prd_eco2,bench_end_window_k,5
ginan_prd_eco2,bench_end_window_timeout_delay,1548
ginan_prd_eco2,bench_repetition_roots,16
ginan_prd_eco2,bench_ring_reset_longest_ns,1
ginan_prd_eco2,bench_ring_reset_shortest_ns,1
ginan_prd_eco2,bench_ring_resets,3
ginan_prd_eco2,bench_root_cycles,256
ginan_prd_eco2,cell_area_um2,491623
ginan_prd_eco2,core_area_um2,7.42053e+06
ginan_prd_eco2,die_area_um2,7.4429e+06
ginan_prd_eco2,die_aspect,1.80628
ginan_prd_eco2,excepted_endpoints,3264
ginan_prd_eco2,exceptions,16
ginan_prd_eco2,hold_slack_ns,0.107808
ginan_prd_eco2,max_delays_ns,32.2338
ginan_prd_eco2,period_ns,7.2338
ginan_prd_eco2,power_mw,279.899
ginan_prd_eco2,setup_slack_ns,0.184775
ginan_prd_eco2,synth_cells,19623
ginan_prd_eco2,timed_endpoints,24002
ginan_prd_eco2,wire_length_um,1.86492e+06
