name,figure,value
hortensia_itp,bench_btb_latency_cycles,3
hortensia_itp,bench_btb_reads_per_cycle,2
hortensia_itp,bench_idle_end_ns,7266
hortensia_itp,bench_idle_start_ns,1386
hortensia_itp,bench_prediction_latency_cycles,5
hortensia_itp,bench_predictions_per_cycle,1
hortensia_itp,bench_workload_end_ns,7257
hortensia_itp,bench_workload_start_ns,2553
hortensia_itp,cell_area_um2,6059.01
hortensia_itp,core_area_um2,31916.4
hortensia_itp,die_area_um2,33508.3
hortensia_itp,excepted_endpoints,184
hortensia_itp,exceptions,14
hortensia_itp,hold_slack_ns,0.016748
hortensia_itp,max_delays_ns,1.176
hortensia_itp,period_ns,1.176
hortensia_itp,power_mw,37.669
hortensia_itp,setup_slack_ns,0.033494
hortensia_itp,synth_cells,23883
hortensia_itp,timed_endpoints,45624
hortensia_itp,wire_length_um,393820
