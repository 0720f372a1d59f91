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
