name,figure,value
zaurak_tpf,bench_cycles,10200
zaurak_tpf,bench_lone_stream_gap,83
zaurak_tpf,bench_prefetches_per_kcycle,1000
zaurak_tpf,bench_stream_gap_excess,0
zaurak_tpf,bench_triggers_per_kcycle,500
zaurak_tpf,bench_window_end_ns,8905
zaurak_tpf,bench_window_start_ns,5097
zaurak_tpf,cell_area_um2,14396.7
zaurak_tpf,core_area_um2,43206.3
zaurak_tpf,die_area_um2,45070.4
zaurak_tpf,excepted_endpoints,970
zaurak_tpf,exceptions,16
zaurak_tpf,hold_slack_ns,0.008611
zaurak_tpf,max_delays_ns,10.952
zaurak_tpf,period_ns,0.952
zaurak_tpf,power_mw,102.012
zaurak_tpf,setup_slack_ns,0.007532
zaurak_tpf,synth_cells,68031
zaurak_tpf,timed_endpoints,81882
zaurak_tpf,wire_length_um,1.35079e+06
