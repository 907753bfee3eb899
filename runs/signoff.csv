name,figure,value
ashtarak_gme,bench_block_cycles,32.05
ashtarak_gme,bench_workload_end_ns,523213
ashtarak_gme,bench_workload_start_ns,92
ashtarak_gme,cell_area_um2,9796.19
ashtarak_gme,core_area_um2,26481.9
ashtarak_gme,die_area_um2,27919
ashtarak_gme,excepted_endpoints,62
ashtarak_gme,exceptions,6
ashtarak_gme,hold_slack_ns,0.007328
ashtarak_gme,max_delays_ns,13.5
ashtarak_gme,period_ns,1
ashtarak_gme,power_mw,62.3515
ashtarak_gme,setup_slack_ns,0.108986
ashtarak_gme,synth_cells,49341
ashtarak_gme,timed_endpoints,58570
ashtarak_gme,wire_length_um,746795
ashtarak_gme_1200,bench_block_cycles,32.05
ashtarak_gme_1200,bench_workload_end_ns,435843
ashtarak_gme_1200,bench_workload_start_ns,86.6
ashtarak_gme_1200,cell_area_um2,10118.1
ashtarak_gme_1200,core_area_um2,26481.9
ashtarak_gme_1200,die_area_um2,27919
ashtarak_gme_1200,excepted_endpoints,62
ashtarak_gme_1200,exceptions,6
ashtarak_gme_1200,hold_slack_ns,0.00787
ashtarak_gme_1200,max_delays_ns,12.915
ashtarak_gme_1200,period_ns,0.833
ashtarak_gme_1200,power_mw,76.2763
ashtarak_gme_1200,setup_slack_ns,0.074304
ashtarak_gme_1200,synth_cells,50203
ashtarak_gme_1200,timed_endpoints,59740
ashtarak_gme_1200,wire_length_um,770268
ashtarak_gme_eco,bench_block_cycles,32.05
ashtarak_gme_eco,bench_workload_end_ns,523221
ashtarak_gme_eco,bench_workload_start_ns,104
ashtarak_gme_eco,cell_area_um2,9828.06
ashtarak_gme_eco,core_area_um2,26481.9
ashtarak_gme_eco,die_area_um2,27919
ashtarak_gme_eco,excepted_endpoints,62
ashtarak_gme_eco,exceptions,6
ashtarak_gme_eco,hold_slack_ns,0.007328
ashtarak_gme_eco,max_delays_ns,13.5
ashtarak_gme_eco,period_ns,1
ashtarak_gme_eco,power_mw,62.3701
ashtarak_gme_eco,setup_slack_ns,0.10899
ashtarak_gme_eco,synth_cells,49468
ashtarak_gme_eco,timed_endpoints,58700
ashtarak_gme_eco,wire_length_um,750904
ashtarak_gme_r12,bench_block_cycles,32.05
ashtarak_gme_r12,bench_workload_end_ns,523221
ashtarak_gme_r12,bench_workload_start_ns,104
ashtarak_gme_r12,cell_area_um2,9978.49
ashtarak_gme_r12,core_area_um2,26481.9
ashtarak_gme_r12,die_area_um2,27919
ashtarak_gme_r12,excepted_endpoints,62
ashtarak_gme_r12,exceptions,6
ashtarak_gme_r12,hold_slack_ns,0.006792
ashtarak_gme_r12,max_delays_ns,13.5
ashtarak_gme_r12,period_ns,1
ashtarak_gme_r12,power_mw,62.8135
ashtarak_gme_r12,setup_slack_ns,0.113957
ashtarak_gme_r12,synth_cells,49468
ashtarak_gme_r12,timed_endpoints,58700
ashtarak_gme_r12,wire_length_um,756932
ashtarak_gme_r13,bench_block_cycles,32.05
ashtarak_gme_r13,bench_workload_end_ns,523221
ashtarak_gme_r13,bench_workload_start_ns,104
ashtarak_gme_r13,cell_area_um2,10197.7
ashtarak_gme_r13,core_area_um2,26481.9
ashtarak_gme_r13,die_area_um2,27919
ashtarak_gme_r13,excepted_endpoints,62
ashtarak_gme_r13,exceptions,6
ashtarak_gme_r13,hold_slack_ns,0.004893
ashtarak_gme_r13,max_delays_ns,13.5
ashtarak_gme_r13,period_ns,1
ashtarak_gme_r13,power_mw,63.4512
ashtarak_gme_r13,setup_slack_ns,0.074506
ashtarak_gme_r13,synth_cells,49914
ashtarak_gme_r13,timed_endpoints,58700
ashtarak_gme_r13,wire_length_um,800679
ashtarak_gme_r14,bench_block_cycles,32.05
ashtarak_gme_r14,bench_workload_end_ns,523229
ashtarak_gme_r14,bench_workload_start_ns,110
ashtarak_gme_r14,cell_area_um2,10197.7
ashtarak_gme_r14,core_area_um2,26481.9
ashtarak_gme_r14,die_area_um2,27919
ashtarak_gme_r14,excepted_endpoints,62
ashtarak_gme_r14,exceptions,6
ashtarak_gme_r14,hold_slack_ns,0.004894
ashtarak_gme_r14,max_delays_ns,13.5
ashtarak_gme_r14,period_ns,1
ashtarak_gme_r14,power_mw,63.4427
ashtarak_gme_r14,setup_slack_ns,0.073521
ashtarak_gme_r14,synth_cells,49777
ashtarak_gme_r14,timed_endpoints,58734
ashtarak_gme_r14,wire_length_um,802371
ashtarak_gme_r141,bench_block_cycles,32.05
ashtarak_gme_r141,bench_workload_end_ns,523229
ashtarak_gme_r141,bench_workload_start_ns,110
ashtarak_gme_r141,cell_area_um2,10141
ashtarak_gme_r141,core_area_um2,26481.9
ashtarak_gme_r141,die_area_um2,27919
ashtarak_gme_r141,excepted_endpoints,62
ashtarak_gme_r141,exceptions,6
ashtarak_gme_r141,hold_slack_ns,0.007483
ashtarak_gme_r141,max_delays_ns,13.5
ashtarak_gme_r141,period_ns,1
ashtarak_gme_r141,power_mw,60.0819
ashtarak_gme_r141,setup_slack_ns,0.087517
ashtarak_gme_r141,synth_cells,49777
ashtarak_gme_r141,timed_endpoints,58734
ashtarak_gme_r141,wire_length_um,382523
ashtarak_gme_r201,bench_block_cycles,32.05
ashtarak_gme_r201,bench_workload_end_ns,435843
ashtarak_gme_r201,bench_workload_start_ns,86.6
ashtarak_gme_r201,cell_area_um2,10230.3
ashtarak_gme_r201,core_area_um2,26481.9
ashtarak_gme_r201,die_area_um2,27919
ashtarak_gme_r201,excepted_endpoints,62
ashtarak_gme_r201,exceptions,6
ashtarak_gme_r201,hold_slack_ns,0.006965
ashtarak_gme_r201,max_delays_ns,12.915
ashtarak_gme_r201,period_ns,0.833
ashtarak_gme_r201,power_mw,72.6859
ashtarak_gme_r201,setup_slack_ns,0.072187
ashtarak_gme_r201,synth_cells,50203
ashtarak_gme_r201,timed_endpoints,59740
ashtarak_gme_r201,wire_length_um,371359
