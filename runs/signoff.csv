name,figure,value
opu_tile,bench_bank_ops_per_kcycle,7971
opu_tile,bench_box_latency_cycles,16
opu_tile,bench_boxes_per_kcycle,1000
opu_tile,bench_cycles,6014
opu_tile,bench_idle_end_ns,2788
opu_tile,bench_idle_start_ns,118
opu_tile,bench_mbist_cycles,2604
opu_tile,bench_partial_end_ns,3044
opu_tile,bench_partial_start_ns,374
opu_tile,bench_random_bank_ops_per_kcycle,6727
opu_tile,bench_workload_end_ns,4012
opu_tile,bench_workload_start_ns,1572
opu_tile,cell_area_um2,4522.67
opu_tile,core_area_um2,8035.33
opu_tile,die_area_um2,8230.12
opu_tile,excepted_endpoints,0
opu_tile,exceptions,4
opu_tile,hold_slack_ns,0.006087
opu_tile,period_ns,0.88889
opu_tile,power_mw,6.60538
opu_tile,setup_slack_ns,0.014409
opu_tile,synth_cells,25633
opu_tile,timed_endpoints,23373
opu_tile,wire_length_um,143946
opu_top,bench_bank_ops_per_kcycle,7971
opu_top,bench_box_latency_cycles,16
opu_top,bench_boxes_per_kcycle,1000
opu_top,bench_cycles,6014
opu_top,bench_idle_end_ns,2788
opu_top,bench_idle_start_ns,118
opu_top,bench_mbist_cycles,2604
opu_top,bench_partial_end_ns,3044
opu_top,bench_partial_start_ns,374
opu_top,bench_random_bank_ops_per_kcycle,6727
opu_top,bench_workload_end_ns,4012
opu_top,bench_workload_start_ns,1572
opu_top,cell_area_um2,6571.24
opu_top,core_area_um2,127367
opu_top,die_area_um2,127500
opu_top,excepted_endpoints,0
opu_top,exceptions,4
opu_top,hold_slack_ns,0.001982
opu_top,period_ns,0.88889
opu_top,power_mw,113.393
opu_top,setup_slack_ns,0.005106
opu_top,synth_cells,31060
opu_top,timed_endpoints,45088
opu_top,wire_length_um,938014
