name,figure,value
replica_subtractor,bench_block_interval_cycles,4096
replica_subtractor,bench_full_end_ns,92073
replica_subtractor,bench_full_start_ns,58747
replica_subtractor,bench_idle_end_ns,98540
replica_subtractor,bench_idle_start_ns,96280
replica_subtractor,bench_latency_cycles,807
replica_subtractor,cell_area_um2,8051.66
replica_subtractor,core_area_um2,20716.1
replica_subtractor,die_area_um2,24475.5
replica_subtractor,excepted_endpoints,340
replica_subtractor,exceptions,14
replica_subtractor,hold_slack_ns,0.010415
replica_subtractor,max_delays_ns,5.904
replica_subtractor,period_ns,0.904
replica_subtractor,power_mw,79.5507
replica_subtractor,setup_slack_ns,0.019673
replica_subtractor,synth_cells,45638
replica_subtractor,timed_endpoints,37188
replica_subtractor,wire_length_um,266008
replica_subtractor_compact,bench_block_interval_cycles,4096
replica_subtractor_compact,bench_full_end_ns,92073
replica_subtractor_compact,bench_full_start_ns,58747
replica_subtractor_compact,bench_idle_end_ns,98540
replica_subtractor_compact,bench_idle_start_ns,96280
replica_subtractor_compact,bench_latency_cycles,807
replica_subtractor_compact,cell_area_um2,8012.38
replica_subtractor_compact,core_area_um2,20667.2
replica_subtractor_compact,die_area_um2,21945.5
replica_subtractor_compact,excepted_endpoints,340
replica_subtractor_compact,exceptions,14
replica_subtractor_compact,hold_slack_ns,0.011999
replica_subtractor_compact,max_delays_ns,5.904
replica_subtractor_compact,period_ns,0.904
replica_subtractor_compact,power_mw,79.432
replica_subtractor_compact,setup_slack_ns,0.029225
replica_subtractor_compact,synth_cells,45638
replica_subtractor_compact,timed_endpoints,37188
replica_subtractor_compact,wire_length_um,263040
replica_subtractor_eco2,bench_block_interval_cycles,4096
replica_subtractor_eco2,bench_full_end_ns,87510
replica_subtractor_eco2,bench_full_start_ns,57503
replica_subtractor_eco2,bench_idle_end_ns,93346
replica_subtractor_eco2,bench_idle_start_ns,91311
replica_subtractor_eco2,bench_latency_cycles,807
replica_subtractor_eco2,cell_area_um2,7899.62
replica_subtractor_eco2,core_area_um2,20716.1
replica_subtractor_eco2,die_area_um2,24475.5
replica_subtractor_eco2,excepted_endpoints,340
replica_subtractor_eco2,exceptions,14
replica_subtractor_eco2,hold_slack_ns,0.011322
replica_subtractor_eco2,max_delays_ns,5.8138
replica_subtractor_eco2,period_ns,0.8138
replica_subtractor_eco2,power_mw,85.5045
replica_subtractor_eco2,setup_slack_ns,0.015573
replica_subtractor_eco2,synth_cells,44030
replica_subtractor_eco2,timed_endpoints,36530
replica_subtractor_eco2,wire_length_um,254475
replica_subtractor_fast,bench_block_interval_cycles,4096
replica_subtractor_fast,bench_full_end_ns,87510
replica_subtractor_fast,bench_full_start_ns,57503
replica_subtractor_fast,bench_idle_end_ns,93346
replica_subtractor_fast,bench_idle_start_ns,91311
replica_subtractor_fast,bench_latency_cycles,807
replica_subtractor_fast,cell_area_um2,8024.35
replica_subtractor_fast,core_area_um2,20716.1
replica_subtractor_fast,die_area_um2,24475.5
replica_subtractor_fast,excepted_endpoints,340
replica_subtractor_fast,exceptions,14
replica_subtractor_fast,hold_slack_ns,0.011177
replica_subtractor_fast,max_delays_ns,5.8138
replica_subtractor_fast,period_ns,0.8138
replica_subtractor_fast,power_mw,85.5331
replica_subtractor_fast,setup_slack_ns,0.018932
replica_subtractor_fast,synth_cells,45667
replica_subtractor_fast,timed_endpoints,37188
replica_subtractor_fast,wire_length_um,259712
