name,figure,value
saramacca_lq,bench_check_rate,2.015
saramacca_lq,bench_check_rate_random,1.37
saramacca_lq,bench_commit_peak,3
saramacca_lq,bench_commit_rate,2.707
saramacca_lq,bench_cycles,16076
saramacca_lq,bench_flush_latency,3
saramacca_lq,bench_reexec_rate,1
saramacca_lq,bench_verdict_latency,5
saramacca_lq,bench_writeback_peak,3
saramacca_lq,bench_writeback_rate,2.004
saramacca_lq,bench_writeback_rate_random,2.007
saramacca_lq,cell_area_um2,6905.85
saramacca_lq,core_area_um2,14651.2
saramacca_lq,die_area_um2,14929.9
saramacca_lq,excepted_endpoints,196
saramacca_lq,exceptions,18
saramacca_lq,hold_slack_ns,0.003762
saramacca_lq,max_delays_ns,1.176
saramacca_lq,period_ns,1.176
saramacca_lq,power_mw,60.9032
saramacca_lq,setup_slack_ns,0.075325
saramacca_lq,synth_cells,37171
saramacca_lq,timed_endpoints,35936
saramacca_lq,wire_length_um,386930
