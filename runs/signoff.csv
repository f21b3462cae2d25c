name,figure,value
replica_subtractor,bench_block_interval_cycles,4096
replica_subtractor,bench_full_end_ns,92073
replica_subtractor,bench_full_start_ns,58747
replica_subtractor,bench_idle_end_ns,98540
replica_subtractor,bench_idle_start_ns,96280
replica_subtractor,bench_latency_cycles,807
replica_subtractor,cell_area_um2,7733.14
replica_subtractor,core_area_um2,20716.1
replica_subtractor,die_area_um2,24475.5
replica_subtractor,excepted_endpoints,340
replica_subtractor,exceptions,14
replica_subtractor,hold_slack_ns,0.010504
replica_subtractor,max_delays_ns,5.904
replica_subtractor,period_ns,0.904
replica_subtractor,power_mw,96.3284
replica_subtractor,setup_slack_ns,0.027715
replica_subtractor,synth_cells,46539
replica_subtractor,timed_endpoints,36338
replica_subtractor,wire_length_um,258816
replica_subtractor-eco1,bench_block_interval_cycles,4096
replica_subtractor-eco1,bench_full_end_ns,92073
replica_subtractor-eco1,bench_full_start_ns,58747
replica_subtractor-eco1,bench_idle_end_ns,98540
replica_subtractor-eco1,bench_idle_start_ns,96280
replica_subtractor-eco1,bench_latency_cycles,807
replica_subtractor-eco1,cell_area_um2,7740.03
replica_subtractor-eco1,core_area_um2,20716.1
replica_subtractor-eco1,die_area_um2,24475.5
replica_subtractor-eco1,excepted_endpoints,340
replica_subtractor-eco1,exceptions,14
replica_subtractor-eco1,hold_slack_ns,0.012581
replica_subtractor-eco1,max_delays_ns,5.904
replica_subtractor-eco1,period_ns,0.904
replica_subtractor-eco1,power_mw,96.3341
replica_subtractor-eco1,setup_slack_ns,0.027715
replica_subtractor-eco1,synth_cells,46519
replica_subtractor-eco1,timed_endpoints,36338
replica_subtractor-eco1,wire_length_um,259150
