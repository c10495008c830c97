name,figure,value
snipefly,bench_coef_busy_pct,100
snipefly,bench_drain_cycles,2955
snipefly,bench_groups,4
snipefly,bench_panel_err_lsb,0
snipefly,bench_workload_from_ns,325953
snipefly,bench_workload_to_ns,437457
snipefly,cell_area_um2,1.72567e+06
snipefly,core_area_um2,6.0154e+06
snipefly,die_area_um2,6.31605e+06
snipefly,drain_over_decode_cycles,75
snipefly,excepted_endpoints,352
snipefly,exceptions,15
snipefly,hold_slack_ns,0.062205
snipefly,max_delays_ns,7.692
snipefly,period_ns,7.692
snipefly,power_mw,82.5785
snipefly,setup_slack_ns,0.138829
snipefly,synth_cells,94113
snipefly,timed_endpoints,52710
snipefly,wire_length_um,7.68367e+06
snipefly-1.3,bench_coef_busy_pct,100
snipefly-1.3,bench_drain_cycles,2955
snipefly-1.3,bench_groups,4
snipefly-1.3,bench_panel_err_lsb,0
snipefly-1.3,bench_workload_from_ns,325953
snipefly-1.3,bench_workload_to_ns,437457
snipefly-1.3,cell_area_um2,1.70298e+06
snipefly-1.3,core_area_um2,6.0154e+06
snipefly-1.3,die_area_um2,6.31605e+06
snipefly-1.3,drain_over_decode_cycles,75
snipefly-1.3,excepted_endpoints,352
snipefly-1.3,exceptions,15
snipefly-1.3,hold_slack_ns,0.095859
snipefly-1.3,max_delays_ns,7.692
snipefly-1.3,period_ns,7.692
snipefly-1.3,power_mw,146.288
snipefly-1.3,setup_slack_ns,0.164634
snipefly-1.3,synth_cells,93877
snipefly-1.3,timed_endpoints,52662
snipefly-1.3,wire_length_um,7.6463e+06
snipefly-1.3.1,bench_coef_busy_pct,100
snipefly-1.3.1,bench_drain_cycles,2955
snipefly-1.3.1,bench_groups,4
snipefly-1.3.1,bench_panel_err_lsb,0
snipefly-1.3.1,bench_workload_from_ns,325953
snipefly-1.3.1,bench_workload_to_ns,437457
snipefly-1.3.1,cell_area_um2,1.71796e+06
snipefly-1.3.1,core_area_um2,6.0154e+06
snipefly-1.3.1,die_area_um2,6.31605e+06
snipefly-1.3.1,drain_over_decode_cycles,75
snipefly-1.3.1,excepted_endpoints,356
snipefly-1.3.1,exceptions,15
snipefly-1.3.1,hold_slack_ns,0.083545
snipefly-1.3.1,max_delays_ns,7.692
snipefly-1.3.1,period_ns,7.692
snipefly-1.3.1,power_mw,148.672
snipefly-1.3.1,setup_slack_ns,0.380438
snipefly-1.3.1,synth_cells,93877
snipefly-1.3.1,timed_endpoints,52822
snipefly-1.3.1,wire_length_um,7.68271e+06
snipefly-1.4,bench_coef_busy_pct,100
snipefly-1.4,bench_drain_cycles,2955
snipefly-1.4,bench_groups,4
snipefly-1.4,bench_panel_err_lsb,0
snipefly-1.4,bench_workload_from_ns,412953
snipefly-1.4,bench_workload_to_ns,524461
snipefly-1.4,cell_area_um2,1.73271e+06
snipefly-1.4,core_area_um2,6.0154e+06
snipefly-1.4,die_area_um2,6.31605e+06
snipefly-1.4,drain_over_decode_cycles,75
snipefly-1.4,excepted_endpoints,366
snipefly-1.4,exceptions,15
snipefly-1.4,hold_slack_ns,0.079642
snipefly-1.4,max_delays_ns,7.692
snipefly-1.4,period_ns,7.692
snipefly-1.4,power_mw,148.606
snipefly-1.4,setup_slack_ns,0.322721
snipefly-1.4,synth_cells,94301
snipefly-1.4,timed_endpoints,52708
snipefly-1.4,wire_length_um,7.80181e+06
