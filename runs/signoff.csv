name,figure,value
saramacca_lq,bench_check_rate,2.015
saramacca_lq,bench_check_rate_random,1.357
saramacca_lq,bench_commit_peak,3
saramacca_lq,bench_commit_rate,2.721
saramacca_lq,bench_cycles,16256
saramacca_lq,bench_flush_latency,3
saramacca_lq,bench_reexec_rate,1
saramacca_lq,bench_verdict_latency,5
saramacca_lq,bench_writeback_peak,3
saramacca_lq,bench_writeback_rate,2.004
saramacca_lq,bench_writeback_rate_random,2.037
saramacca_lq,cell_area_um2,6897.48
saramacca_lq,core_area_um2,14651.2
saramacca_lq,die_area_um2,14929.9
saramacca_lq,excepted_endpoints,282
saramacca_lq,exceptions,16
saramacca_lq,hold_slack_ns,0.001915
saramacca_lq,max_delays_ns,1.176
saramacca_lq,period_ns,1.176
saramacca_lq,power_mw,60.8101
saramacca_lq,setup_slack_ns,0.029468
saramacca_lq,synth_cells,37373
saramacca_lq,timed_endpoints,35942
saramacca_lq,wire_length_um,390251
saramacca_lq_1ghz,bench_check_rate,2.013
saramacca_lq_1ghz,bench_check_rate_random,1.4
saramacca_lq_1ghz,bench_commit_peak,3
saramacca_lq_1ghz,bench_commit_rate,2.718
saramacca_lq_1ghz,bench_cycles,16268
saramacca_lq_1ghz,bench_flush_latency,3
saramacca_lq_1ghz,bench_reexec_rate,1
saramacca_lq_1ghz,bench_verdict_latency,5
saramacca_lq_1ghz,bench_writeback_peak,3
saramacca_lq_1ghz,bench_writeback_rate,2.004
saramacca_lq_1ghz,bench_writeback_rate_random,2.031
saramacca_lq_1ghz,cell_area_um2,6921.43
saramacca_lq_1ghz,core_area_um2,14651.2
saramacca_lq_1ghz,die_area_um2,14929.9
saramacca_lq_1ghz,excepted_endpoints,303
saramacca_lq_1ghz,exceptions,17
saramacca_lq_1ghz,hold_slack_ns,0.006502
saramacca_lq_1ghz,max_delays_ns,3
saramacca_lq_1ghz,period_ns,1
saramacca_lq_1ghz,power_mw,68.7446
saramacca_lq_1ghz,setup_slack_ns,0.03391
saramacca_lq_1ghz,synth_cells,38280
saramacca_lq_1ghz,timed_endpoints,36006
saramacca_lq_1ghz,wire_length_um,383285
saramacca_lq_compact,bench_check_rate,2.015
saramacca_lq_compact,bench_check_rate_random,1.357
saramacca_lq_compact,bench_commit_peak,3
saramacca_lq_compact,bench_commit_rate,2.721
saramacca_lq_compact,bench_cycles,16256
saramacca_lq_compact,bench_flush_latency,3
saramacca_lq_compact,bench_reexec_rate,1
saramacca_lq_compact,bench_verdict_latency,5
saramacca_lq_compact,bench_writeback_peak,3
saramacca_lq_compact,bench_writeback_rate,2.004
saramacca_lq_compact,bench_writeback_rate_random,2.037
saramacca_lq_compact,cell_area_um2,6963
saramacca_lq_compact,core_area_um2,12688.1
saramacca_lq_compact,die_area_um2,12947.6
saramacca_lq_compact,excepted_endpoints,302
saramacca_lq_compact,exceptions,16
saramacca_lq_compact,hold_slack_ns,0.004426
saramacca_lq_compact,max_delays_ns,1.176
saramacca_lq_compact,period_ns,1.176
saramacca_lq_compact,power_mw,60.7514
saramacca_lq_compact,setup_slack_ns,0.03205
saramacca_lq_compact,synth_cells,37628
saramacca_lq_compact,timed_endpoints,36006
saramacca_lq_compact,wire_length_um,362744
saramacca_lq_eco,bench_check_rate,2.015
saramacca_lq_eco,bench_check_rate_random,1.357
saramacca_lq_eco,bench_commit_peak,3
saramacca_lq_eco,bench_commit_rate,2.721
saramacca_lq_eco,bench_cycles,16256
saramacca_lq_eco,bench_flush_latency,3
saramacca_lq_eco,bench_reexec_rate,1
saramacca_lq_eco,bench_verdict_latency,5
saramacca_lq_eco,bench_writeback_peak,3
saramacca_lq_eco,bench_writeback_rate,2.004
saramacca_lq_eco,bench_writeback_rate_random,2.037
saramacca_lq_eco,cell_area_um2,6908.24
saramacca_lq_eco,core_area_um2,14651.2
saramacca_lq_eco,die_area_um2,14929.9
saramacca_lq_eco,excepted_endpoints,302
saramacca_lq_eco,exceptions,16
saramacca_lq_eco,hold_slack_ns,0.00105
saramacca_lq_eco,max_delays_ns,1.176
saramacca_lq_eco,period_ns,1.176
saramacca_lq_eco,power_mw,60.823
saramacca_lq_eco,setup_slack_ns,0.029396
saramacca_lq_eco,synth_cells,37628
saramacca_lq_eco,timed_endpoints,36006
saramacca_lq_eco,wire_length_um,392679
saramacca_lq_metal,bench_check_rate,2.015
saramacca_lq_metal,bench_check_rate_random,1.357
saramacca_lq_metal,bench_commit_peak,3
saramacca_lq_metal,bench_commit_rate,2.721
saramacca_lq_metal,bench_cycles,16256
saramacca_lq_metal,bench_flush_latency,3
saramacca_lq_metal,bench_reexec_rate,1
saramacca_lq_metal,bench_stall_commit_stalled_clear,8576
saramacca_lq_metal,bench_stall_commit_stalled_set,499
saramacca_lq_metal,bench_stall_program_clear,9320
saramacca_lq_metal,bench_stall_program_set,1006
saramacca_lq_metal,bench_stall_stretches_15,16
saramacca_lq_metal,bench_stall_stretches_16,10
saramacca_lq_metal,bench_stall_stretches_in_flight,20
saramacca_lq_metal,bench_stall_urgent_reads,284
saramacca_lq_metal,bench_verdict_latency,5
saramacca_lq_metal,bench_writeback_peak,3
saramacca_lq_metal,bench_writeback_rate,2.004
saramacca_lq_metal,bench_writeback_rate_random,2.037
saramacca_lq_metal,cell_area_um2,7092.88
saramacca_lq_metal,core_area_um2,14651.2
saramacca_lq_metal,die_area_um2,14929.9
saramacca_lq_metal,excepted_endpoints,306
saramacca_lq_metal,exceptions,16
saramacca_lq_metal,hold_slack_ns,0.010933
saramacca_lq_metal,max_delays_ns,1.176
saramacca_lq_metal,period_ns,1.176
saramacca_lq_metal,power_mw,61.3515
saramacca_lq_metal,setup_slack_ns,0.051323
saramacca_lq_metal,synth_cells,37131
saramacca_lq_metal,timed_endpoints,36206
saramacca_lq_metal,wire_length_um,398367
saramacca_lq_spare,bench_check_rate,2.015
saramacca_lq_spare,bench_check_rate_random,1.357
saramacca_lq_spare,bench_commit_peak,3
saramacca_lq_spare,bench_commit_rate,2.721
saramacca_lq_spare,bench_cycles,16101
saramacca_lq_spare,bench_flush_latency,3
saramacca_lq_spare,bench_reexec_rate,1
saramacca_lq_spare,bench_stall_commit_stalled_clear,8584
saramacca_lq_spare,bench_stall_commit_stalled_set,499
saramacca_lq_spare,bench_stall_program_clear,9333
saramacca_lq_spare,bench_stall_program_set,1006
saramacca_lq_spare,bench_stall_stretches_15,16
saramacca_lq_spare,bench_stall_stretches_16,10
saramacca_lq_spare,bench_stall_stretches_in_flight,20
saramacca_lq_spare,bench_stall_urgent_reads,284
saramacca_lq_spare,bench_verdict_latency,5
saramacca_lq_spare,bench_writeback_peak,3
saramacca_lq_spare,bench_writeback_rate,2.004
saramacca_lq_spare,bench_writeback_rate_random,2.037
saramacca_lq_spare,cell_area_um2,7037.12
saramacca_lq_spare,core_area_um2,14651.2
saramacca_lq_spare,die_area_um2,14929.9
saramacca_lq_spare,excepted_endpoints,306
saramacca_lq_spare,exceptions,16
saramacca_lq_spare,hold_slack_ns,0.012308
saramacca_lq_spare,max_delays_ns,1.176
saramacca_lq_spare,period_ns,1.176
saramacca_lq_spare,power_mw,61.2534
saramacca_lq_spare,setup_slack_ns,0.052556
saramacca_lq_spare,synth_cells,38453
saramacca_lq_spare,timed_endpoints,36228
saramacca_lq_spare,wire_length_um,378171
