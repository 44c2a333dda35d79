name,figure,value
sch_channel,bench_columns_per_32_cycles,28.15
sch_channel,bench_hit_latency_cycles,5
sch_channel,bench_workload_end_ns,6995.6
sch_channel,bench_workload_start_ns,1066.7
sch_channel,cell_area_um2,3699.54
sch_channel,core_area_um2,6824.84
sch_channel,die_area_um2,7192.49
sch_channel,excepted_endpoints,0
sch_channel,exceptions,2
sch_channel,hold_slack_ns,0.008585
sch_channel,period_ns,1.17647
sch_channel,power_mw,7.00203
sch_channel,setup_slack_ns,0.02969
sch_channel,synth_cells,22403
sch_channel,timed_endpoints,16370
sch_channel,wire_length_um,154537
sch_channel_880,bench_columns_per_32_cycles,28.15
sch_channel_880,bench_hit_latency_cycles,5
sch_channel_880,bench_workload_end_ns,6995.6
sch_channel_880,bench_workload_start_ns,1066.7
sch_channel_880,cell_area_um2,3723.35
sch_channel_880,core_area_um2,6824.84
sch_channel_880,die_area_um2,7192.49
sch_channel_880,excepted_endpoints,0
sch_channel_880,exceptions,2
sch_channel_880,hold_slack_ns,0.016362
sch_channel_880,period_ns,1.13636
sch_channel_880,power_mw,7.20448
sch_channel_880,setup_slack_ns,0.014338
sch_channel_880,synth_cells,22403
sch_channel_880,timed_endpoints,16370
sch_channel_880,wire_length_um,154763
sch_channel_fixes,bench_columns_per_32_cycles,28.69
sch_channel_fixes,bench_hit_latency_cycles,5
sch_channel_fixes,bench_workload_end_ns,6876.6
sch_channel_fixes,bench_workload_start_ns,1066.7
sch_channel_fixes,cell_area_um2,4032.97
sch_channel_fixes,core_area_um2,6824.84
sch_channel_fixes,die_area_um2,7192.49
sch_channel_fixes,excepted_endpoints,0
sch_channel_fixes,exceptions,2
sch_channel_fixes,hold_slack_ns,0.014228
sch_channel_fixes,period_ns,1.13636
sch_channel_fixes,power_mw,6.40842
sch_channel_fixes,setup_slack_ns,0.019211
sch_channel_fixes,synth_cells,24290
sch_channel_fixes,timed_endpoints,16906
sch_channel_fixes,wire_length_um,170586
sch_channel_fixes_850,bench_columns_per_32_cycles,28.69
sch_channel_fixes_850,bench_hit_latency_cycles,5
sch_channel_fixes_850,bench_workload_end_ns,6876.6
sch_channel_fixes_850,bench_workload_start_ns,1066.7
sch_channel_fixes_850,cell_area_um2,4032.97
sch_channel_fixes_850,core_area_um2,6824.84
sch_channel_fixes_850,die_area_um2,7192.49
sch_channel_fixes_850,excepted_endpoints,0
sch_channel_fixes_850,exceptions,2
sch_channel_fixes_850,hold_slack_ns,0.014228
sch_channel_fixes_850,period_ns,1.17647
sch_channel_fixes_850,power_mw,6.23659
sch_channel_fixes_850,setup_slack_ns,0.033249
sch_channel_fixes_850,synth_cells,24290
sch_channel_fixes_850,timed_endpoints,16906
sch_channel_fixes_850,wire_length_um,170586
sch_channel_power,bench_columns_per_32_cycles,28.4
sch_channel_power,bench_hit_latency_cycles,5
sch_channel_power,bench_workload_end_ns,6948.4
sch_channel_power,bench_workload_start_ns,1066.7
sch_channel_power,cell_area_um2,3919.77
sch_channel_power,core_area_um2,6824.84
sch_channel_power,die_area_um2,7192.49
sch_channel_power,excepted_endpoints,0
sch_channel_power,exceptions,2
sch_channel_power,hold_slack_ns,0.014612
sch_channel_power,period_ns,1.13636
sch_channel_power,power_mw,6.37369
sch_channel_power,setup_slack_ns,0.017305
sch_channel_power,synth_cells,23294
sch_channel_power,timed_endpoints,16698
sch_channel_power,wire_length_um,168249
sch_channel_refresh,bench_columns_per_32_cycles,28.4
sch_channel_refresh,bench_hit_latency_cycles,5
sch_channel_refresh,bench_workload_end_ns,6948.4
sch_channel_refresh,bench_workload_start_ns,1066.7
sch_channel_refresh,cell_area_um2,3757.78
sch_channel_refresh,core_area_um2,6824.84
sch_channel_refresh,die_area_um2,7192.49
sch_channel_refresh,excepted_endpoints,0
sch_channel_refresh,exceptions,2
sch_channel_refresh,hold_slack_ns,0.016217
sch_channel_refresh,period_ns,1.13636
sch_channel_refresh,power_mw,7.25419
sch_channel_refresh,setup_slack_ns,0.015627
sch_channel_refresh,synth_cells,22678
sch_channel_refresh,timed_endpoints,16482
sch_channel_refresh,wire_length_um,157657
sch_channel_spares,bench_columns_per_32_cycles,28.4
sch_channel_spares,bench_hit_latency_cycles,5
sch_channel_spares,bench_workload_end_ns,6948.4
sch_channel_spares,bench_workload_start_ns,1066.7
sch_channel_spares,cell_area_um2,3801.15
sch_channel_spares,core_area_um2,6824.84
sch_channel_spares,die_area_um2,7192.49
sch_channel_spares,excepted_endpoints,0
sch_channel_spares,exceptions,2
sch_channel_spares,hold_slack_ns,0.01629
sch_channel_spares,period_ns,1.13636
sch_channel_spares,power_mw,7.25484
sch_channel_spares,setup_slack_ns,0.015122
sch_channel_spares,synth_cells,22678
sch_channel_spares,timed_endpoints,16482
sch_channel_spares,wire_length_um,157996
sch_ingress,bench_columns_per_32_cycles,28.15
sch_ingress,bench_hit_latency_cycles,5
sch_ingress,bench_workload_end_ns,6995.6
sch_ingress,bench_workload_start_ns,1066.7
sch_ingress,cell_area_um2,2696.76
sch_ingress,core_area_um2,6199.18
sch_ingress,die_area_um2,6592.49
sch_ingress,excepted_endpoints,0
sch_ingress,exceptions,2
sch_ingress,hold_slack_ns,0.010667
sch_ingress,period_ns,1.17647
sch_ingress,power_mw,14.4767
sch_ingress,setup_slack_ns,0.048449
sch_ingress,synth_cells,14953
sch_ingress,timed_endpoints,15168
sch_ingress,wire_length_um,104035
sch_ingress_880,bench_columns_per_32_cycles,28.15
sch_ingress_880,bench_hit_latency_cycles,5
sch_ingress_880,bench_workload_end_ns,6995.6
sch_ingress_880,bench_workload_start_ns,1066.7
sch_ingress_880,cell_area_um2,2719.04
sch_ingress_880,core_area_um2,6199.18
sch_ingress_880,die_area_um2,6592.49
sch_ingress_880,excepted_endpoints,0
sch_ingress_880,exceptions,2
sch_ingress_880,hold_slack_ns,0.014508
sch_ingress_880,period_ns,1.13636
sch_ingress_880,power_mw,14.8111
sch_ingress_880,setup_slack_ns,0.042341
sch_ingress_880,synth_cells,14953
sch_ingress_880,timed_endpoints,15168
sch_ingress_880,wire_length_um,104432
sch_ingress_fixes,bench_columns_per_32_cycles,28.69
sch_ingress_fixes,bench_hit_latency_cycles,5
sch_ingress_fixes,bench_workload_end_ns,6876.6
sch_ingress_fixes,bench_workload_start_ns,1066.7
sch_ingress_fixes,cell_area_um2,2976.49
sch_ingress_fixes,core_area_um2,6199.18
sch_ingress_fixes,die_area_um2,6592.49
sch_ingress_fixes,excepted_endpoints,0
sch_ingress_fixes,exceptions,2
sch_ingress_fixes,hold_slack_ns,0.016313
sch_ingress_fixes,period_ns,1.13636
sch_ingress_fixes,power_mw,13.7549
sch_ingress_fixes,setup_slack_ns,0.036621
sch_ingress_fixes,synth_cells,16408
sch_ingress_fixes,timed_endpoints,15362
sch_ingress_fixes,wire_length_um,127722
sch_ingress_fixes_850,bench_columns_per_32_cycles,28.69
sch_ingress_fixes_850,bench_hit_latency_cycles,5
sch_ingress_fixes_850,bench_workload_end_ns,6876.6
sch_ingress_fixes_850,bench_workload_start_ns,1066.7
sch_ingress_fixes_850,cell_area_um2,2976.49
sch_ingress_fixes_850,core_area_um2,6199.18
sch_ingress_fixes_850,die_area_um2,6592.49
sch_ingress_fixes_850,excepted_endpoints,0
sch_ingress_fixes_850,exceptions,2
sch_ingress_fixes_850,hold_slack_ns,0.016313
sch_ingress_fixes_850,period_ns,1.17647
sch_ingress_fixes_850,power_mw,13.4667
sch_ingress_fixes_850,setup_slack_ns,0.066846
sch_ingress_fixes_850,synth_cells,16408
sch_ingress_fixes_850,timed_endpoints,15362
sch_ingress_fixes_850,wire_length_um,127722
sch_ingress_power,bench_columns_per_32_cycles,28.4
sch_ingress_power,bench_hit_latency_cycles,5
sch_ingress_power,bench_workload_end_ns,6948.4
sch_ingress_power,bench_workload_start_ns,1066.7
sch_ingress_power,cell_area_um2,2846.79
sch_ingress_power,core_area_um2,6199.18
sch_ingress_power,die_area_um2,6592.49
sch_ingress_power,excepted_endpoints,0
sch_ingress_power,exceptions,2
sch_ingress_power,hold_slack_ns,0.014854
sch_ingress_power,period_ns,1.13636
sch_ingress_power,power_mw,13.662
sch_ingress_power,setup_slack_ns,0.032897
sch_ingress_power,synth_cells,15062
sch_ingress_power,timed_endpoints,15240
sch_ingress_power,wire_length_um,117901
sch_ingress_spares,bench_columns_per_32_cycles,28.4
sch_ingress_spares,bench_hit_latency_cycles,5
sch_ingress_spares,bench_workload_end_ns,6948.4
sch_ingress_spares,bench_workload_start_ns,1066.7
sch_ingress_spares,cell_area_um2,2762.46
sch_ingress_spares,core_area_um2,6199.18
sch_ingress_spares,die_area_um2,6592.49
sch_ingress_spares,excepted_endpoints,0
sch_ingress_spares,exceptions,2
sch_ingress_spares,hold_slack_ns,0.014506
sch_ingress_spares,period_ns,1.13636
sch_ingress_spares,power_mw,14.8302
sch_ingress_spares,setup_slack_ns,0.042338
sch_ingress_spares,synth_cells,14953
sch_ingress_spares,timed_endpoints,15168
sch_ingress_spares,wire_length_um,104749
sch_top,bench_columns_per_32_cycles,28.15
sch_top,bench_hit_latency_cycles,5
sch_top,bench_workload_end_ns,6995.6
sch_top,bench_workload_start_ns,1066.7
sch_top,cell_area_um2,1125.66
sch_top,core_area_um2,54296.4
sch_top,die_area_um2,55361.1
sch_top,excepted_endpoints,8
sch_top,exceptions,6
sch_top,hold_slack_ns,0.011003
sch_top,max_delays_ns,0.588235
sch_top,period_ns,1.17647
sch_top,power_mw,43.5877
sch_top,setup_slack_ns,0.102879
sch_top,synth_cells,4870
sch_top,timed_endpoints,6204
sch_top,wire_length_um,97174
sch_top_880,bench_columns_per_32_cycles,28.15
sch_top_880,bench_hit_latency_cycles,5
sch_top_880,bench_workload_end_ns,6758
sch_top_880,bench_workload_start_ns,1030.5
sch_top_880,cell_area_um2,1138.28
sch_top_880,core_area_um2,54296.4
sch_top_880,die_area_um2,55361.1
sch_top_880,excepted_endpoints,10
sch_top_880,exceptions,7
sch_top_880,hold_slack_ns,0.01984
sch_top_880,max_delays_ns,1.15641
sch_top_880,period_ns,1.13636
sch_top_880,power_mw,44.7716
sch_top_880,setup_slack_ns,0.062733
sch_top_880,synth_cells,4870
sch_top_880,timed_endpoints,6204
sch_top_880,wire_length_um,97278.1
sch_top_fixes,bench_columns_per_32_cycles,28.69
sch_top_fixes,bench_hit_latency_cycles,5
sch_top_fixes,bench_workload_end_ns,6643.1
sch_top_fixes,bench_workload_start_ns,1030.5
sch_top_fixes,cell_area_um2,1251.02
sch_top_fixes,core_area_um2,54296.4
sch_top_fixes,die_area_um2,55361.1
sch_top_fixes,excepted_endpoints,10
sch_top_fixes,exceptions,7
sch_top_fixes,hold_slack_ns,0.020208
sch_top_fixes,max_delays_ns,1.15641
sch_top_fixes,period_ns,1.13636
sch_top_fixes,power_mw,40.5638
sch_top_fixes,setup_slack_ns,0.026674
sch_top_fixes,synth_cells,4889
sch_top_fixes,timed_endpoints,6204
sch_top_fixes,wire_length_um,97086.9
sch_top_fixes_850,bench_columns_per_32_cycles,28.69
sch_top_fixes_850,bench_hit_latency_cycles,5
sch_top_fixes_850,bench_workload_end_ns,6876.6
sch_top_fixes_850,bench_workload_start_ns,1066.7
sch_top_fixes_850,cell_area_um2,1251.02
sch_top_fixes_850,core_area_um2,54296.4
sch_top_fixes_850,die_area_um2,55361.1
sch_top_fixes_850,excepted_endpoints,8
sch_top_fixes_850,exceptions,6
sch_top_fixes_850,hold_slack_ns,0.020208
sch_top_fixes_850,max_delays_ns,0.588235
sch_top_fixes_850,period_ns,1.17647
sch_top_fixes_850,power_mw,39.5491
sch_top_fixes_850,setup_slack_ns,0.066784
sch_top_fixes_850,synth_cells,4889
sch_top_fixes_850,timed_endpoints,6204
sch_top_fixes_850,wire_length_um,97086.9
sch_top_metal,bench_columns_per_32_cycles,28.4
sch_top_metal,bench_hit_latency_cycles,5
sch_top_metal,bench_workload_end_ns,6712.5
sch_top_metal,bench_workload_start_ns,1030.5
sch_top_metal,cell_area_um2,1181.1
sch_top_metal,core_area_um2,54296.4
sch_top_metal,die_area_um2,55361.1
sch_top_metal,excepted_endpoints,10
sch_top_metal,exceptions,7
sch_top_metal,hold_slack_ns,0.018017
sch_top_metal,max_delays_ns,1.15641
sch_top_metal,period_ns,1.13636
sch_top_metal,power_mw,40.3342
sch_top_metal,setup_slack_ns,0.082855
sch_top_metal,synth_cells,4848
sch_top_metal,timed_endpoints,6204
sch_top_metal,wire_length_um,96701.9
sch_top_power,bench_columns_per_32_cycles,28.4
sch_top_power,bench_hit_latency_cycles,5
sch_top_power,bench_workload_end_ns,6712.5
sch_top_power,bench_workload_start_ns,1030.5
sch_top_power,cell_area_um2,1181.1
sch_top_power,core_area_um2,54296.4
sch_top_power,die_area_um2,55361.1
sch_top_power,excepted_endpoints,10
sch_top_power,exceptions,7
sch_top_power,hold_slack_ns,0.018017
sch_top_power,max_delays_ns,1.15641
sch_top_power,period_ns,1.13636
sch_top_power,power_mw,40.3342
sch_top_power,setup_slack_ns,0.082855
sch_top_power,synth_cells,4870
sch_top_power,timed_endpoints,6204
sch_top_power,wire_length_um,96071.9
sch_top_refresh,bench_columns_per_32_cycles,28.4
sch_top_refresh,bench_hit_latency_cycles,5
sch_top_refresh,bench_workload_end_ns,6712.5
sch_top_refresh,bench_workload_start_ns,1030.5
sch_top_refresh,cell_area_um2,1138.28
sch_top_refresh,core_area_um2,54296.4
sch_top_refresh,die_area_um2,55361.1
sch_top_refresh,excepted_endpoints,10
sch_top_refresh,exceptions,7
sch_top_refresh,hold_slack_ns,0.01984
sch_top_refresh,max_delays_ns,1.15641
sch_top_refresh,period_ns,1.13636
sch_top_refresh,power_mw,44.9829
sch_top_refresh,setup_slack_ns,0.062733
sch_top_refresh,synth_cells,4870
sch_top_refresh,timed_endpoints,6204
sch_top_refresh,wire_length_um,97278.1
sch_top_spares,bench_columns_per_32_cycles,28.4
sch_top_spares,bench_hit_latency_cycles,5
sch_top_spares,bench_workload_end_ns,6712.5
sch_top_spares,bench_workload_start_ns,1030.5
sch_top_spares,cell_area_um2,1172.32
sch_top_spares,core_area_um2,54296.4
sch_top_spares,die_area_um2,55361.1
sch_top_spares,excepted_endpoints,10
sch_top_spares,exceptions,7
sch_top_spares,hold_slack_ns,0.01984
sch_top_spares,max_delays_ns,1.15641
sch_top_spares,period_ns,1.13636
sch_top_spares,power_mw,45.005
sch_top_spares,setup_slack_ns,0.062712
sch_top_spares,synth_cells,4870
sch_top_spares,timed_endpoints,6204
sch_top_spares,wire_length_um,97457.4
