name,figure,value
hortensia_itp,bench_btb_latency_cycles,3
hortensia_itp,bench_btb_reads_per_cycle,2
hortensia_itp,bench_idle_end_ns,7266
hortensia_itp,bench_idle_start_ns,1386
hortensia_itp,bench_prediction_latency_cycles,5
hortensia_itp,bench_predictions_per_cycle,1
hortensia_itp,bench_workload_end_ns,7293
hortensia_itp,bench_workload_start_ns,2589
hortensia_itp,cell_area_um2,6397.3
hortensia_itp,core_area_um2,32836.5
hortensia_itp,die_area_um2,34450.8
hortensia_itp,excepted_endpoints,184
hortensia_itp,exceptions,14
hortensia_itp,hold_slack_ns,0.010935
hortensia_itp,max_delays_ns,1.176
hortensia_itp,period_ns,1.176
hortensia_itp,power_mw,37.8991
hortensia_itp,setup_slack_ns,0.072013
hortensia_itp,synth_cells,24897
hortensia_itp,timed_endpoints,47872
hortensia_itp,wire_length_um,406958
hortensia_itp-eco_a,bench_btb_latency_cycles,3
hortensia_itp-eco_a,bench_btb_reads_per_cycle,2
hortensia_itp-eco_a,bench_idle_end_ns,7266
hortensia_itp-eco_a,bench_idle_start_ns,1386
hortensia_itp-eco_a,bench_prediction_latency_cycles,5
hortensia_itp-eco_a,bench_predictions_per_cycle,1
hortensia_itp-eco_a,bench_workload_end_ns,7293
hortensia_itp-eco_a,bench_workload_start_ns,2589
hortensia_itp-eco_a,cell_area_um2,6409.37
hortensia_itp-eco_a,core_area_um2,32836.5
hortensia_itp-eco_a,die_area_um2,34450.8
hortensia_itp-eco_a,eco_cells_changed,69
hortensia_itp-eco_a,excepted_endpoints,184
hortensia_itp-eco_a,exceptions,14
hortensia_itp-eco_a,hold_slack_ns,0.010985
hortensia_itp-eco_a,max_delays_ns,1.176
hortensia_itp-eco_a,period_ns,1.176
hortensia_itp-eco_a,power_mw,37.9331
hortensia_itp-eco_a,setup_slack_ns,0.072013
hortensia_itp-eco_a,synth_cells,24948
hortensia_itp-eco_a,timed_endpoints,47872
hortensia_itp-eco_a,wire_length_um,408813
hortensia_itp-eco_b,bench_btb_latency_cycles,3
hortensia_itp-eco_b,bench_btb_reads_per_cycle,2
hortensia_itp-eco_b,bench_idle_end_ns,7266
hortensia_itp-eco_b,bench_idle_start_ns,1386
hortensia_itp-eco_b,bench_prediction_latency_cycles,5
hortensia_itp-eco_b,bench_predictions_per_cycle,1
hortensia_itp-eco_b,bench_workload_end_ns,7293
hortensia_itp-eco_b,bench_workload_start_ns,2589
hortensia_itp-eco_b,cell_area_um2,6427.78
hortensia_itp-eco_b,core_area_um2,32836.5
hortensia_itp-eco_b,die_area_um2,34450.8
hortensia_itp-eco_b,eco_cells_changed,143
hortensia_itp-eco_b,excepted_endpoints,200
hortensia_itp-eco_b,exceptions,14
hortensia_itp-eco_b,hold_slack_ns,0.013101
hortensia_itp-eco_b,max_delays_ns,1.176
hortensia_itp-eco_b,period_ns,1.176
hortensia_itp-eco_b,power_mw,37.9582
hortensia_itp-eco_b,setup_slack_ns,0.069596
hortensia_itp-eco_b,synth_cells,25354
hortensia_itp-eco_b,timed_endpoints,47964
hortensia_itp-eco_b,wire_length_um,415843
