name,figure,value
pli_lane,bench_bist_cycles,3171
pli_lane,bench_cycles,10812
pli_lane,bench_rounds_per_kcycle,500
pli_lane,bench_union_ids_per_kcycle,8000
pli_lane,bench_union_random_ids_per_kcycle,1193
pli_lane,cell_area_um2,3814.71
pli_lane,core_area_um2,9150.5
pli_lane,die_area_um2,9385
pli_lane,excepted_endpoints,0
pli_lane,exceptions,3
pli_lane,hold_slack_ns,0.007296
pli_lane,period_ns,0.8888
pli_lane,power_mw,35.2865
pli_lane,setup_slack_ns,0.044064
pli_lane,synth_cells,22396
pli_lane,timed_endpoints,38592
pli_lane,wire_length_um,159584
pli_lane_r12,bench_bist_cycles,3171
pli_lane_r12,bench_cycles,10812
pli_lane_r12,bench_rounds_per_kcycle,500
pli_lane_r12,bench_union_ids_per_kcycle,8000
pli_lane_r12,bench_union_random_ids_per_kcycle,1193
pli_lane_r12,cell_area_um2,3871.38
pli_lane_r12,core_area_um2,9150.5
pli_lane_r12,die_area_um2,9385
pli_lane_r12,excepted_endpoints,0
pli_lane_r12,exceptions,3
pli_lane_r12,hold_slack_ns,0.007301
pli_lane_r12,period_ns,0.8888
pli_lane_r12,power_mw,35.2878
pli_lane_r12,setup_slack_ns,0.044061
pli_lane_r12,synth_cells,22396
pli_lane_r12,timed_endpoints,43231
pli_lane_r12,wire_length_um,159941
pli_lane_r14,bench_bist_cycles,3171
pli_lane_r14,bench_cycles,10884
pli_lane_r14,bench_queries_done_total,65537
pli_lane_r14,bench_rounds_per_kcycle,500
pli_lane_r14,bench_union_ids_per_kcycle,8000
pli_lane_r14,bench_union_random_ids_per_kcycle,1193
pli_lane_r14,cell_area_um2,3854.24
pli_lane_r14,core_area_um2,9150.5
pli_lane_r14,die_area_um2,9385
pli_lane_r14,excepted_endpoints,0
pli_lane_r14,exceptions,3
pli_lane_r14,hold_slack_ns,0.006213
pli_lane_r14,period_ns,0.8888
pli_lane_r14,power_mw,15.3887
pli_lane_r14,setup_slack_ns,0.026784
pli_lane_r14,synth_cells,18853
pli_lane_r14,timed_endpoints,43437
pli_lane_r14,wire_length_um,152451
pli_lane_r15,bench_bist_cycles,3171
pli_lane_r15,bench_cycles,10884
pli_lane_r15,bench_queries_done_total,65537
pli_lane_r15,bench_rounds_per_kcycle,500
pli_lane_r15,bench_union_ids_per_kcycle,8000
pli_lane_r15,bench_union_random_ids_per_kcycle,1193
pli_lane_r15,cell_area_um2,3854.43
pli_lane_r15,core_area_um2,9150.5
pli_lane_r15,die_area_um2,9385
pli_lane_r15,excepted_endpoints,0
pli_lane_r15,exceptions,3
pli_lane_r15,hold_slack_ns,0.006034
pli_lane_r15,period_ns,0.8888
pli_lane_r15,power_mw,15.5726
pli_lane_r15,setup_slack_ns,0.03051
pli_lane_r15,synth_cells,19167
pli_lane_r15,timed_endpoints,43806
pli_lane_r15,wire_length_um,148994
rila_pli,bench_bist_cycles,3171
rila_pli,bench_cycles,10812
rila_pli,bench_rounds_per_kcycle,500
rila_pli,bench_union_ids_per_kcycle,8000
rila_pli,bench_union_random_ids_per_kcycle,1193
rila_pli,cell_area_um2,6657.72
rila_pli,core_area_um2,83527.4
rila_pli,die_area_um2,95680.7
rila_pli,excepted_endpoints,6780
rila_pli,exceptions,11
rila_pli,hold_slack_ns,0.008488
rila_pli,max_delays_ns,11.8888
rila_pli,period_ns,0.8888
rila_pli,power_mw,294.941
rila_pli,setup_slack_ns,0.015129
rila_pli,synth_cells,27497
rila_pli,timed_endpoints,55644
rila_pli,wire_length_um,889240
rila_pli_eco1,bench_bist_cycles,3171
rila_pli_eco1,bench_cycles,10884
rila_pli_eco1,bench_queries_done_total,65537
rila_pli_eco1,bench_rounds_per_kcycle,500
rila_pli_eco1,bench_union_ids_per_kcycle,8000
rila_pli_eco1,bench_union_random_ids_per_kcycle,1193
rila_pli_eco1,cell_area_um2,6668.31
rila_pli_eco1,core_area_um2,83527.4
rila_pli_eco1,die_area_um2,95680.7
rila_pli_eco1,excepted_endpoints,6916
rila_pli_eco1,exceptions,11
rila_pli_eco1,hold_slack_ns,0.008487
rila_pli_eco1,max_delays_ns,11.8888
rila_pli_eco1,period_ns,0.8888
rila_pli_eco1,power_mw,294.941
rila_pli_eco1,setup_slack_ns,0.012863
rila_pli_eco1,synth_cells,27803
rila_pli_eco1,timed_endpoints,55776
rila_pli_eco1,wire_length_um,901212
rila_pli_r12,bench_bist_cycles,3171
rila_pli_r12,bench_cycles,10884
rila_pli_r12,bench_queries_done_total,65537
rila_pli_r12,bench_rounds_per_kcycle,500
rila_pli_r12,bench_union_ids_per_kcycle,8000
rila_pli_r12,bench_union_random_ids_per_kcycle,1193
rila_pli_r12,cell_area_um2,6777.62
rila_pli_r12,core_area_um2,83527.4
rila_pli_r12,die_area_um2,95680.7
rila_pli_r12,excepted_endpoints,6916
rila_pli_r12,exceptions,11
rila_pli_r12,hold_slack_ns,0.008487
rila_pli_r12,max_delays_ns,11.8888
rila_pli_r12,period_ns,0.8888
rila_pli_r12,power_mw,294.953
rila_pli_r12,setup_slack_ns,0.012886
rila_pli_r12,synth_cells,27803
rila_pli_r12,timed_endpoints,61217
rila_pli_r12,wire_length_um,901815
rila_pli_r13,bench_bist_cycles,3171
rila_pli_r13,bench_cycles,10884
rila_pli_r13,bench_queries_done_total,65537
rila_pli_r13,bench_rounds_per_kcycle,500
rila_pli_r13,bench_union_ids_per_kcycle,8000
rila_pli_r13,bench_union_random_ids_per_kcycle,1193
rila_pli_r13,cell_area_um2,6777.62
rila_pli_r13,core_area_um2,83527.4
rila_pli_r13,die_area_um2,95680.7
rila_pli_r13,excepted_endpoints,6916
rila_pli_r13,exceptions,11
rila_pli_r13,hold_slack_ns,0.008487
rila_pli_r13,max_delays_ns,11.8888
rila_pli_r13,period_ns,0.8888
rila_pli_r13,power_mw,294.953
rila_pli_r13,setup_slack_ns,0.012886
rila_pli_r13,synth_cells,27655
rila_pli_r13,timed_endpoints,61217
rila_pli_r13,wire_length_um,901867
rila_pli_r14,bench_bist_cycles,3171
rila_pli_r14,bench_cycles,10884
rila_pli_r14,bench_queries_done_total,65537
rila_pli_r14,bench_rounds_per_kcycle,500
rila_pli_r14,bench_union_ids_per_kcycle,8000
rila_pli_r14,bench_union_random_ids_per_kcycle,1193
rila_pli_r14,cell_area_um2,6777.62
rila_pli_r14,core_area_um2,83527.4
rila_pli_r14,die_area_um2,95680.7
rila_pli_r14,excepted_endpoints,6916
rila_pli_r14,exceptions,11
rila_pli_r14,hold_slack_ns,0.008487
rila_pli_r14,max_delays_ns,11.8888
rila_pli_r14,period_ns,0.8888
rila_pli_r14,power_mw,135.749
rila_pli_r14,setup_slack_ns,0.012886
rila_pli_r14,synth_cells,27655
rila_pli_r14,timed_endpoints,61217
rila_pli_r14,wire_length_um,901867
rila_pli_r15,bench_bist_cycles,3171
rila_pli_r15,bench_cycles,10884
rila_pli_r15,bench_queries_done_total,65537
rila_pli_r15,bench_rounds_per_kcycle,500
rila_pli_r15,bench_union_ids_per_kcycle,8000
rila_pli_r15,bench_union_random_ids_per_kcycle,1193
rila_pli_r15,cell_area_um2,6870.93
rila_pli_r15,core_area_um2,83527.4
rila_pli_r15,die_area_um2,95680.7
rila_pli_r15,excepted_endpoints,6936
rila_pli_r15,exceptions,11
rila_pli_r15,hold_slack_ns,0.008483
rila_pli_r15,max_delays_ns,11.8888
rila_pli_r15,period_ns,0.8888
rila_pli_r15,power_mw,137.39
rila_pli_r15,setup_slack_ns,0.01185
rila_pli_r15,synth_cells,27572
rila_pli_r15,timed_endpoints,61752
rila_pli_r15,wire_length_um,944943
