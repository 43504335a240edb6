name,figure,value
hwamei_voq,bench_accept_pct,100
hwamei_voq,bench_ack_fold_pct,94.788
hwamei_voq,bench_ack_fold_pct_one_bank,15.805
hwamei_voq,bench_dispatch_pct,100
hwamei_voq,bench_idle_latency_cycles,10
hwamei_voq,cell_area_um2,7673.06
hwamei_voq,core_area_um2,22803.6
hwamei_voq,die_area_um2,24155.4
hwamei_voq,excepted_endpoints,4924
hwamei_voq,exceptions,32
hwamei_voq,hold_slack_ns,0.008306
hwamei_voq,max_delays_ns,13.676
hwamei_voq,period_ns,1.176
hwamei_voq,power_mw,68.0471
hwamei_voq,setup_slack_ns,0.033416
hwamei_voq,synth_cells,45809
hwamei_voq,timed_endpoints,44258
hwamei_voq,wire_length_um,443674
hwamei_voq_950,bench_accept_pct,100
hwamei_voq_950,bench_ack_fold_pct,95.365
hwamei_voq_950,bench_ack_fold_pct_one_bank,15.133
hwamei_voq_950,bench_dispatch_pct,100
hwamei_voq_950,bench_idle_latency_cycles,10
hwamei_voq_950,cell_area_um2,7667.53
hwamei_voq_950,core_area_um2,22803.6
hwamei_voq_950,die_area_um2,24155.4
hwamei_voq_950,excepted_endpoints,4932
hwamei_voq_950,exceptions,32
hwamei_voq_950,hold_slack_ns,0.009872
hwamei_voq_950,max_delays_ns,13.552
hwamei_voq_950,period_ns,1.052
hwamei_voq_950,power_mw,75.3765
hwamei_voq_950,setup_slack_ns,0.027113
hwamei_voq_950,synth_cells,45809
hwamei_voq_950,timed_endpoints,44194
hwamei_voq_950,wire_length_um,443831
hwamei_voq_tc8,bench_accept_pct,100
hwamei_voq_tc8,bench_ack_fold_pct,94.788
hwamei_voq_tc8,bench_ack_fold_pct_one_bank,15.805
hwamei_voq_tc8,bench_dispatch_pct,100
hwamei_voq_tc8,bench_idle_latency_cycles,10
hwamei_voq_tc8,cell_area_um2,8715.12
hwamei_voq_tc8,core_area_um2,25263.5
hwamei_voq_tc8,die_area_um2,26685.3
hwamei_voq_tc8,excepted_endpoints,5858
hwamei_voq_tc8,exceptions,32
hwamei_voq_tc8,hold_slack_ns,0.00995
hwamei_voq_tc8,max_delays_ns,13.676
hwamei_voq_tc8,period_ns,1.176
hwamei_voq_tc8,power_mw,68.7987
hwamei_voq_tc8,setup_slack_ns,0.024652
hwamei_voq_tc8,synth_cells,53864
hwamei_voq_tc8,timed_endpoints,48956
hwamei_voq_tc8,wire_length_um,525847
