name,figure,value
hortensia_itp,bench_btb_latency_cycles,3
hortensia_itp,bench_btb_reads_per_cycle,2
hortensia_itp,bench_idle_end_ns,7266
hortensia_itp,bench_idle_start_ns,1386
hortensia_itp,bench_prediction_latency_cycles,5
hortensia_itp,bench_predictions_per_cycle,1
hortensia_itp,bench_workload_end_ns,7293
hortensia_itp,bench_workload_start_ns,2589
hortensia_itp,cell_area_um2,6366.95
hortensia_itp,core_area_um2,32836.5
hortensia_itp,die_area_um2,34450.8
hortensia_itp,excepted_endpoints,184
hortensia_itp,exceptions,14
hortensia_itp,hold_slack_ns,0.016228
hortensia_itp,max_delays_ns,1.176
hortensia_itp,period_ns,1.176
hortensia_itp,power_mw,37.8751
hortensia_itp,setup_slack_ns,0.077748
hortensia_itp,synth_cells,24915
hortensia_itp,timed_endpoints,47872
hortensia_itp,wire_length_um,422418
hortensia_itp-eco_a,bench_btb_latency_cycles,3
hortensia_itp-eco_a,bench_btb_reads_per_cycle,2
hortensia_itp-eco_a,bench_idle_end_ns,7266
hortensia_itp-eco_a,bench_idle_start_ns,1386
hortensia_itp-eco_a,bench_prediction_latency_cycles,5
hortensia_itp-eco_a,bench_predictions_per_cycle,1
hortensia_itp-eco_a,bench_workload_end_ns,7293
hortensia_itp-eco_a,bench_workload_start_ns,2589
hortensia_itp-eco_a,cell_area_um2,6376.23
hortensia_itp-eco_a,core_area_um2,32836.5
hortensia_itp-eco_a,die_area_um2,34450.8
hortensia_itp-eco_a,eco_cells_changed,53
hortensia_itp-eco_a,excepted_endpoints,184
hortensia_itp-eco_a,exceptions,14
hortensia_itp-eco_a,hold_slack_ns,0.016228
hortensia_itp-eco_a,max_delays_ns,1.176
hortensia_itp-eco_a,period_ns,1.176
hortensia_itp-eco_a,power_mw,37.9021
hortensia_itp-eco_a,setup_slack_ns,0.077738
hortensia_itp-eco_a,synth_cells,24950
hortensia_itp-eco_a,timed_endpoints,47872
hortensia_itp-eco_a,wire_length_um,423832
hortensia_itp-eco_b,bench_btb_latency_cycles,3
hortensia_itp-eco_b,bench_btb_reads_per_cycle,2
hortensia_itp-eco_b,bench_idle_end_ns,7266
hortensia_itp-eco_b,bench_idle_start_ns,1386
hortensia_itp-eco_b,bench_prediction_latency_cycles,5
hortensia_itp-eco_b,bench_predictions_per_cycle,1
hortensia_itp-eco_b,bench_workload_end_ns,7293
hortensia_itp-eco_b,bench_workload_start_ns,2589
hortensia_itp-eco_b,cell_area_um2,6394.63
hortensia_itp-eco_b,core_area_um2,32836.5
hortensia_itp-eco_b,die_area_um2,34450.8
hortensia_itp-eco_b,eco_cells_changed,143
hortensia_itp-eco_b,excepted_endpoints,200
hortensia_itp-eco_b,exceptions,14
hortensia_itp-eco_b,hold_slack_ns,0.016785
hortensia_itp-eco_b,max_delays_ns,1.176
hortensia_itp-eco_b,period_ns,1.176
hortensia_itp-eco_b,power_mw,37.9276
hortensia_itp-eco_b,setup_slack_ns,0.048836
hortensia_itp-eco_b,synth_cells,25333
hortensia_itp-eco_b,timed_endpoints,47964
hortensia_itp-eco_b,wire_length_um,431713
