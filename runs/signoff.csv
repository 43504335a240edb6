name,figure,value
hwamei_voq,bench_accept_pct,100
hwamei_voq,bench_ack_fold_pct,94.788
hwamei_voq,bench_ack_fold_pct_one_bank,15.805
hwamei_voq,bench_dispatch_pct,100
hwamei_voq,bench_idle_latency_cycles,10
hwamei_voq,cell_area_um2,7635.33
hwamei_voq,core_area_um2,22803.6
hwamei_voq,die_area_um2,24155.4
hwamei_voq,excepted_endpoints,4920
hwamei_voq,exceptions,32
hwamei_voq,hold_slack_ns,0.010041
hwamei_voq,max_delays_ns,13.676
hwamei_voq,period_ns,1.176
hwamei_voq,power_mw,67.9106
hwamei_voq,setup_slack_ns,0.019716
hwamei_voq,synth_cells,46027
hwamei_voq,timed_endpoints,44282
hwamei_voq,wire_length_um,448085
hwamei_voq_950,bench_accept_pct,100
hwamei_voq_950,bench_ack_fold_pct,95.365
hwamei_voq_950,bench_ack_fold_pct_one_bank,15.133
hwamei_voq_950,bench_dispatch_pct,100
hwamei_voq_950,bench_idle_latency_cycles,10
hwamei_voq_950,cell_area_um2,7692
hwamei_voq_950,core_area_um2,22803.6
hwamei_voq_950,die_area_um2,24155.4
hwamei_voq_950,excepted_endpoints,4914
hwamei_voq_950,exceptions,32
hwamei_voq_950,hold_slack_ns,0.006341
hwamei_voq_950,max_delays_ns,13.552
hwamei_voq_950,period_ns,1.052
hwamei_voq_950,power_mw,75.6
hwamei_voq_950,setup_slack_ns,0.004771
hwamei_voq_950,synth_cells,46027
hwamei_voq_950,timed_endpoints,44324
hwamei_voq_950,wire_length_um,450031
hwamei_voq_tc8,bench_accept_pct,100
hwamei_voq_tc8,bench_ack_fold_pct,94.788
hwamei_voq_tc8,bench_ack_fold_pct_one_bank,15.372
hwamei_voq_tc8,bench_dispatch_pct,100
hwamei_voq_tc8,bench_idle_latency_cycles,10
hwamei_voq_tc8,cell_area_um2,8801.01
hwamei_voq_tc8,core_area_um2,25263.5
hwamei_voq_tc8,die_area_um2,26685.3
hwamei_voq_tc8,excepted_endpoints,5844
hwamei_voq_tc8,exceptions,32
hwamei_voq_tc8,hold_slack_ns,0.00737
hwamei_voq_tc8,max_delays_ns,13.676
hwamei_voq_tc8,period_ns,1.176
hwamei_voq_tc8,power_mw,69.3351
hwamei_voq_tc8,setup_slack_ns,0.019571
hwamei_voq_tc8,synth_cells,53911
hwamei_voq_tc8,timed_endpoints,49166
hwamei_voq_tc8,wire_length_um,538255
