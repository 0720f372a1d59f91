name,figure,value
irf_part,bench_cycles,3411
irf_part,bench_operand_latency_cycles,5
irf_part,bench_operands_per_cycle,3
irf_part,bench_swap_reissue_cycles,13
irf_part,bench_workload_end_ns,4250
irf_part,bench_workload_start_ns,500
irf_part,cell_area_um2,3325.6
irf_part,core_area_um2,7152.36
irf_part,die_area_um2,7201.35
irf_part,excepted_endpoints,0
irf_part,exceptions,1
irf_part,hold_slack_ns,0.00804
irf_part,period_ns,1.25
irf_part,power_mw,17.9694
irf_part,setup_slack_ns,0.11239
irf_part,synth_cells,25116
irf_part,timed_endpoints,14370
irf_part,wire_length_um,198346
irf_part-lp,bench_cycles,3411
irf_part-lp,bench_operand_latency_cycles,5
irf_part-lp,bench_operands_per_cycle,3
irf_part-lp,bench_swap_reissue_cycles,13
irf_part-lp,bench_workload_end_ns,4250
irf_part-lp,bench_workload_start_ns,500
irf_part-lp,cell_area_um2,3250.79
irf_part-lp,core_area_um2,7152.36
irf_part-lp,die_area_um2,7201.35
irf_part-lp,excepted_endpoints,0
irf_part-lp,exceptions,1
irf_part-lp,hold_slack_ns,0.013302
irf_part-lp,period_ns,1.25
irf_part-lp,power_mw,7.74735
irf_part-lp,setup_slack_ns,0.091898
irf_part-lp,synth_cells,24939
irf_part-lp,timed_endpoints,14374
irf_part-lp,wire_length_um,190737
irf_top,bench_cycles,3411
irf_top,bench_operand_latency_cycles,5
irf_top,bench_operands_per_cycle,3
irf_top,bench_swap_reissue_cycles,13
irf_top,bench_workload_end_ns,4250
irf_top,bench_workload_start_ns,500
irf_top,cell_area_um2,1957.64
irf_top,core_area_um2,80402.1
irf_top,die_area_um2,80618.8
irf_top,excepted_endpoints,1100
irf_top,exceptions,13
irf_top,hold_slack_ns,0.013541
irf_top,max_delays_ns,1.25
irf_top,period_ns,1.25
irf_top,power_mw,135.401
irf_top,setup_slack_ns,0.01546
irf_top,synth_cells,7911
irf_top,timed_endpoints,8562
irf_top,wire_length_um,374799
irf_top-eco,bench_cycles,3411
irf_top-eco,bench_operand_latency_cycles,5
irf_top-eco,bench_operands_per_cycle,3
irf_top-eco,bench_swap_reissue_cycles,13
irf_top-eco,bench_workload_end_ns,4250
irf_top-eco,bench_workload_start_ns,500
irf_top-eco,cell_area_um2,1967.24
irf_top-eco,core_area_um2,80402.1
irf_top-eco,die_area_um2,80618.8
irf_top-eco,excepted_endpoints,1108
irf_top-eco,exceptions,13
irf_top-eco,hold_slack_ns,0.013731
irf_top-eco,max_delays_ns,1.25
irf_top-eco,period_ns,1.25
irf_top-eco,power_mw,135.407
irf_top-eco,setup_slack_ns,0.015463
irf_top-eco,synth_cells,7882
irf_top-eco,timed_endpoints,8572
irf_top-eco,wire_length_um,377726
irf_top-lp,bench_cycles,3411
irf_top-lp,bench_operand_latency_cycles,5
irf_top-lp,bench_operands_per_cycle,3
irf_top-lp,bench_swap_reissue_cycles,13
irf_top-lp,bench_workload_end_ns,4250
irf_top-lp,bench_workload_start_ns,500
irf_top-lp,cell_area_um2,1967.24
irf_top-lp,core_area_um2,80402.1
irf_top-lp,die_area_um2,80618.8
irf_top-lp,excepted_endpoints,1108
irf_top-lp,exceptions,13
irf_top-lp,hold_slack_ns,0.013731
irf_top-lp,max_delays_ns,1.25
irf_top-lp,period_ns,1.25
irf_top-lp,power_mw,63.8703
irf_top-lp,setup_slack_ns,0.015463
irf_top-lp,synth_cells,7882
irf_top-lp,timed_endpoints,8572
irf_top-lp,wire_length_um,377726
