name,figure,value
kahayan_ctu,bench_init_cycles,262
kahayan_ctu,bench_latency_cycles,8
kahayan_ctu,bench_latency_spread_cycles,0
kahayan_ctu,bench_model_latency_cycles,8
kahayan_ctu,bench_model_min_depth,8
kahayan_ctu,bench_model_peak_tpc,4
kahayan_ctu,bench_model_throughput_tpc_d10,3.038
kahayan_ctu,bench_model_throughput_tpc_d11,3.114
kahayan_ctu,bench_model_throughput_tpc_d12,3.149
kahayan_ctu,bench_model_throughput_tpc_d13,3.18
kahayan_ctu,bench_model_throughput_tpc_d14,3.194
kahayan_ctu,bench_model_throughput_tpc_d15,3.206
kahayan_ctu,bench_model_throughput_tpc_d16,3.206
kahayan_ctu,bench_model_throughput_tpc_d4,1.436
kahayan_ctu,bench_model_throughput_tpc_d5,1.777
kahayan_ctu,bench_model_throughput_tpc_d6,2.103
kahayan_ctu,bench_model_throughput_tpc_d7,2.41
kahayan_ctu,bench_model_throughput_tpc_d8,2.677
kahayan_ctu,bench_model_throughput_tpc_d9,2.89
kahayan_ctu,bench_peak_burst,16
kahayan_ctu,bench_peak_tpc,4
kahayan_ctu,bench_throughput_tpc,3.219
kahayan_ctu,bench_workload_end_ns,142856
kahayan_ctu,bench_workload_start_ns,139084
kahayan_ctu,cell_area_um2,9798.1
kahayan_ctu,core_area_um2,46688.1
kahayan_ctu,die_area_um2,48600.7
kahayan_ctu,excepted_endpoints,18575
kahayan_ctu,exceptions,15
kahayan_ctu,hold_slack_ns,0.000933
kahayan_ctu,max_delays_ns,0.943
kahayan_ctu,period_ns,0.943
kahayan_ctu,power_mw,133.754
kahayan_ctu,setup_slack_ns,0.110265
kahayan_ctu,synth_cells,38998
kahayan_ctu,timed_endpoints,75899
kahayan_ctu,wire_length_um,702482
kahayan_ctu_1200,bench_init_cycles,262
kahayan_ctu_1200,bench_latency_cycles,8
kahayan_ctu_1200,bench_latency_spread_cycles,0
kahayan_ctu_1200,bench_model_latency_cycles,8
kahayan_ctu_1200,bench_model_min_depth,8
kahayan_ctu_1200,bench_model_peak_tpc,4
kahayan_ctu_1200,bench_model_throughput_tpc_d10,3.038
kahayan_ctu_1200,bench_model_throughput_tpc_d11,3.114
kahayan_ctu_1200,bench_model_throughput_tpc_d12,3.149
kahayan_ctu_1200,bench_model_throughput_tpc_d13,3.18
kahayan_ctu_1200,bench_model_throughput_tpc_d14,3.194
kahayan_ctu_1200,bench_model_throughput_tpc_d15,3.206
kahayan_ctu_1200,bench_model_throughput_tpc_d16,3.206
kahayan_ctu_1200,bench_model_throughput_tpc_d4,1.436
kahayan_ctu_1200,bench_model_throughput_tpc_d5,1.777
kahayan_ctu_1200,bench_model_throughput_tpc_d6,2.103
kahayan_ctu_1200,bench_model_throughput_tpc_d7,2.41
kahayan_ctu_1200,bench_model_throughput_tpc_d8,2.677
kahayan_ctu_1200,bench_model_throughput_tpc_d9,2.89
kahayan_ctu_1200,bench_peak_burst,16
kahayan_ctu_1200,bench_peak_tpc,4
kahayan_ctu_1200,bench_throughput_tpc,3.219
kahayan_ctu_1200,bench_workload_end_ns,142307
kahayan_ctu_1200,bench_workload_start_ns,138987
kahayan_ctu_1200,cell_area_um2,10012.4
kahayan_ctu_1200,core_area_um2,46688.1
kahayan_ctu_1200,die_area_um2,48600.7
kahayan_ctu_1200,excepted_endpoints,18586
kahayan_ctu_1200,exceptions,20
kahayan_ctu_1200,hold_slack_ns,0.009355
kahayan_ctu_1200,max_delays_ns,0.83
kahayan_ctu_1200,period_ns,0.83
kahayan_ctu_1200,power_mw,151.604
kahayan_ctu_1200,setup_slack_ns,0.07312
kahayan_ctu_1200,synth_cells,39581
kahayan_ctu_1200,timed_endpoints,75899
kahayan_ctu_1200,wire_length_um,701449
kahayan_ctu_eco1,bench_init_cycles,262
kahayan_ctu_eco1,bench_latency_cycles,8
kahayan_ctu_eco1,bench_latency_spread_cycles,0
kahayan_ctu_eco1,bench_model_latency_cycles,8
kahayan_ctu_eco1,bench_model_min_depth,8
kahayan_ctu_eco1,bench_model_peak_tpc,4
kahayan_ctu_eco1,bench_model_throughput_tpc_d10,3.038
kahayan_ctu_eco1,bench_model_throughput_tpc_d11,3.114
kahayan_ctu_eco1,bench_model_throughput_tpc_d12,3.149
kahayan_ctu_eco1,bench_model_throughput_tpc_d13,3.18
kahayan_ctu_eco1,bench_model_throughput_tpc_d14,3.194
kahayan_ctu_eco1,bench_model_throughput_tpc_d15,3.206
kahayan_ctu_eco1,bench_model_throughput_tpc_d16,3.206
kahayan_ctu_eco1,bench_model_throughput_tpc_d4,1.436
kahayan_ctu_eco1,bench_model_throughput_tpc_d5,1.777
kahayan_ctu_eco1,bench_model_throughput_tpc_d6,2.103
kahayan_ctu_eco1,bench_model_throughput_tpc_d7,2.41
kahayan_ctu_eco1,bench_model_throughput_tpc_d8,2.677
kahayan_ctu_eco1,bench_model_throughput_tpc_d9,2.89
kahayan_ctu_eco1,bench_peak_burst,16
kahayan_ctu_eco1,bench_peak_tpc,4
kahayan_ctu_eco1,bench_throughput_tpc,3.219
kahayan_ctu_eco1,bench_workload_end_ns,142856
kahayan_ctu_eco1,bench_workload_start_ns,139084
kahayan_ctu_eco1,cell_area_um2,9887.31
kahayan_ctu_eco1,core_area_um2,46688.1
kahayan_ctu_eco1,die_area_um2,48600.7
kahayan_ctu_eco1,excepted_endpoints,18575
kahayan_ctu_eco1,exceptions,15
kahayan_ctu_eco1,hold_slack_ns,0.005042
kahayan_ctu_eco1,max_delays_ns,0.943
kahayan_ctu_eco1,period_ns,0.943
kahayan_ctu_eco1,power_mw,134.012
kahayan_ctu_eco1,setup_slack_ns,0.024479
kahayan_ctu_eco1,synth_cells,39550
kahayan_ctu_eco1,timed_endpoints,75899
kahayan_ctu_eco1,wire_length_um,718963
kahayan_ctu_eco2,bench_init_cycles,262
kahayan_ctu_eco2,bench_latency_cycles,8
kahayan_ctu_eco2,bench_latency_spread_cycles,0
kahayan_ctu_eco2,bench_model_latency_cycles,8
kahayan_ctu_eco2,bench_model_min_depth,8
kahayan_ctu_eco2,bench_model_peak_tpc,4
kahayan_ctu_eco2,bench_model_throughput_tpc_d10,3.038
kahayan_ctu_eco2,bench_model_throughput_tpc_d11,3.114
kahayan_ctu_eco2,bench_model_throughput_tpc_d12,3.149
kahayan_ctu_eco2,bench_model_throughput_tpc_d13,3.18
kahayan_ctu_eco2,bench_model_throughput_tpc_d14,3.194
kahayan_ctu_eco2,bench_model_throughput_tpc_d15,3.206
kahayan_ctu_eco2,bench_model_throughput_tpc_d16,3.206
kahayan_ctu_eco2,bench_model_throughput_tpc_d4,1.436
kahayan_ctu_eco2,bench_model_throughput_tpc_d5,1.777
kahayan_ctu_eco2,bench_model_throughput_tpc_d6,2.103
kahayan_ctu_eco2,bench_model_throughput_tpc_d7,2.41
kahayan_ctu_eco2,bench_model_throughput_tpc_d8,2.677
kahayan_ctu_eco2,bench_model_throughput_tpc_d9,2.89
kahayan_ctu_eco2,bench_peak_burst,16
kahayan_ctu_eco2,bench_peak_tpc,4
kahayan_ctu_eco2,bench_throughput_tpc,3.219
kahayan_ctu_eco2,bench_workload_end_ns,142856
kahayan_ctu_eco2,bench_workload_start_ns,139084
kahayan_ctu_eco2,cell_area_um2,9966.83
kahayan_ctu_eco2,core_area_um2,46688.1
kahayan_ctu_eco2,die_area_um2,48600.7
kahayan_ctu_eco2,excepted_endpoints,18575
kahayan_ctu_eco2,exceptions,15
kahayan_ctu_eco2,hold_slack_ns,0.005042
kahayan_ctu_eco2,max_delays_ns,0.943
kahayan_ctu_eco2,period_ns,0.943
kahayan_ctu_eco2,power_mw,134.013
kahayan_ctu_eco2,setup_slack_ns,0.024478
kahayan_ctu_eco2,synth_cells,39550
kahayan_ctu_eco2,timed_endpoints,75899
kahayan_ctu_eco2,wire_length_um,719319
kahayan_ctu_eco3,bench_init_cycles,262
kahayan_ctu_eco3,bench_latency_cycles,8
kahayan_ctu_eco3,bench_latency_spread_cycles,0
kahayan_ctu_eco3,bench_model_latency_cycles,8
kahayan_ctu_eco3,bench_model_min_depth,8
kahayan_ctu_eco3,bench_model_peak_tpc,4
kahayan_ctu_eco3,bench_model_throughput_tpc_d10,3.038
kahayan_ctu_eco3,bench_model_throughput_tpc_d11,3.114
kahayan_ctu_eco3,bench_model_throughput_tpc_d12,3.149
kahayan_ctu_eco3,bench_model_throughput_tpc_d13,3.18
kahayan_ctu_eco3,bench_model_throughput_tpc_d14,3.194
kahayan_ctu_eco3,bench_model_throughput_tpc_d15,3.206
kahayan_ctu_eco3,bench_model_throughput_tpc_d16,3.206
kahayan_ctu_eco3,bench_model_throughput_tpc_d4,1.436
kahayan_ctu_eco3,bench_model_throughput_tpc_d5,1.777
kahayan_ctu_eco3,bench_model_throughput_tpc_d6,2.103
kahayan_ctu_eco3,bench_model_throughput_tpc_d7,2.41
kahayan_ctu_eco3,bench_model_throughput_tpc_d8,2.677
kahayan_ctu_eco3,bench_model_throughput_tpc_d9,2.89
kahayan_ctu_eco3,bench_peak_burst,16
kahayan_ctu_eco3,bench_peak_tpc,4
kahayan_ctu_eco3,bench_throughput_tpc,3.219
kahayan_ctu_eco3,bench_workload_end_ns,142856
kahayan_ctu_eco3,bench_workload_start_ns,139084
kahayan_ctu_eco3,cell_area_um2,9966.83
kahayan_ctu_eco3,core_area_um2,46688.1
kahayan_ctu_eco3,die_area_um2,48600.7
kahayan_ctu_eco3,excepted_endpoints,18575
kahayan_ctu_eco3,exceptions,15
kahayan_ctu_eco3,hold_slack_ns,0.005042
kahayan_ctu_eco3,max_delays_ns,0.943
kahayan_ctu_eco3,period_ns,0.943
kahayan_ctu_eco3,power_mw,134.015
kahayan_ctu_eco3,setup_slack_ns,0.024385
kahayan_ctu_eco3,synth_cells,39560
kahayan_ctu_eco3,timed_endpoints,75899
kahayan_ctu_eco3,wire_length_um,719923
