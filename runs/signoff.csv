name,figure,value
efu,bench_cycles_per_result,3
efu,bench_cycles_per_result_with_read,3
efu,bench_latency_cycles,23
efu,cell_area_um2,6511.89
efu,core_area_um2,24471.5
efu,die_area_um2,25853.5
efu,excepted_endpoints,748
efu,exceptions,13
efu,hold_slack_ns,0.012222
efu,max_delays_ns,16.111
efu,period_ns,1.111
efu,power_mw,41.4437
efu,setup_slack_ns,0.009891
efu,synth_cells,37836
efu,timed_endpoints,24145
efu,wire_length_um,335250
efu_1ghz,bench_cycles_per_result,3
efu_1ghz,bench_cycles_per_result_with_read,3
efu_1ghz,bench_latency_cycles,23
efu_1ghz,cell_area_um2,6584.74
efu_1ghz,core_area_um2,24471.5
efu_1ghz,die_area_um2,25853.5
efu_1ghz,excepted_endpoints,748
efu_1ghz,exceptions,13
efu_1ghz,hold_slack_ns,0.009178
efu_1ghz,max_delays_ns,16
efu_1ghz,period_ns,1
efu_1ghz,power_mw,44.3181
efu_1ghz,setup_slack_ns,0.01048
efu_1ghz,synth_cells,39040
efu_1ghz,timed_endpoints,24145
efu_1ghz,wire_length_um,343596
efu_1ghz_b,bench_cycles_per_result,3
efu_1ghz_b,bench_cycles_per_result_with_read,3
efu_1ghz_b,bench_latency_cycles,23
efu_1ghz_b,cell_area_um2,6584.74
efu_1ghz_b,core_area_um2,24471.5
efu_1ghz_b,die_area_um2,25853.5
efu_1ghz_b,excepted_endpoints,752
efu_1ghz_b,exceptions,13
efu_1ghz_b,hold_slack_ns,0.009093
efu_1ghz_b,max_delays_ns,16
efu_1ghz_b,period_ns,1
efu_1ghz_b,power_mw,44.3185
efu_1ghz_b,setup_slack_ns,0.010479
efu_1ghz_b,synth_cells,39932
efu_1ghz_b,timed_endpoints,24147
efu_1ghz_b,wire_length_um,343885
efu_b,bench_cycles_per_result,3
efu_b,bench_cycles_per_result_with_read,3
efu_b,bench_latency_cycles,23
efu_b,cell_area_um2,6511.89
efu_b,core_area_um2,24471.5
efu_b,die_area_um2,25853.5
efu_b,excepted_endpoints,752
efu_b,exceptions,13
efu_b,hold_slack_ns,0.012222
efu_b,max_delays_ns,16.111
efu_b,period_ns,1.111
efu_b,power_mw,41.4439
efu_b,setup_slack_ns,0.009913
efu_b,synth_cells,37755
efu_b,timed_endpoints,24147
efu_b,wire_length_um,335585
efu_compact,bench_cycles_per_result,3
efu_compact,bench_cycles_per_result_with_read,3
efu_compact,bench_latency_cycles,23
efu_compact,cell_area_um2,6445.64
efu_compact,core_area_um2,20410.4
efu_compact,die_area_um2,21674
efu_compact,excepted_endpoints,748
efu_compact,exceptions,13
efu_compact,hold_slack_ns,0.009419
efu_compact,max_delays_ns,16.111
efu_compact,period_ns,1.111
efu_compact,power_mw,41.3639
efu_compact,setup_slack_ns,0.021785
efu_compact,synth_cells,37836
efu_compact,timed_endpoints,24145
efu_compact,wire_length_um,318428
efu_compact_b,bench_cycles_per_result,3
efu_compact_b,bench_cycles_per_result_with_read,3
efu_compact_b,bench_latency_cycles,23
efu_compact_b,cell_area_um2,6445.64
efu_compact_b,core_area_um2,20410.4
efu_compact_b,die_area_um2,21674
efu_compact_b,excepted_endpoints,752
efu_compact_b,exceptions,13
efu_compact_b,hold_slack_ns,0.009419
efu_compact_b,max_delays_ns,16.111
efu_compact_b,period_ns,1.111
efu_compact_b,power_mw,41.364
efu_compact_b,setup_slack_ns,0.022187
efu_compact_b,synth_cells,37755
efu_compact_b,timed_endpoints,24147
efu_compact_b,wire_length_um,318636
efu_compact_c,bench_cycles_per_result,3
efu_compact_c,bench_cycles_per_result_with_read,3
efu_compact_c,bench_latency_cycles,23
efu_compact_c,cell_area_um2,6445.64
efu_compact_c,core_area_um2,20410.4
efu_compact_c,die_area_um2,21674
efu_compact_c,excepted_endpoints,756
efu_compact_c,exceptions,13
efu_compact_c,hold_slack_ns,0.009419
efu_compact_c,max_delays_ns,16.111
efu_compact_c,period_ns,1.111
efu_compact_c,power_mw,41.3642
efu_compact_c,setup_slack_ns,0.022194
efu_compact_c,synth_cells,37860
efu_compact_c,timed_endpoints,24149
efu_compact_c,wire_length_um,318928
efu_wide,bench_cycles_per_result,3
efu_wide,bench_cycles_per_result_with_read,3
efu_wide,bench_latency_cycles,23
efu_wide,cell_area_um2,6548.81
efu_wide,core_area_um2,20410.4
efu_wide,die_area_um2,21674
efu_wide,excepted_endpoints,752
efu_wide,exceptions,13
efu_wide,hold_slack_ns,0.010005
efu_wide,max_delays_ns,16.111
efu_wide,period_ns,1.111
efu_wide,power_mw,30.9491
efu_wide,setup_slack_ns,0.008379
efu_wide,synth_cells,38074
efu_wide,timed_endpoints,24351
efu_wide,wire_length_um,329118
efu_wide_b,bench_cycles_per_result,3
efu_wide_b,bench_cycles_per_result_with_read,3
efu_wide_b,bench_latency_cycles,23
efu_wide_b,cell_area_um2,6548.81
efu_wide_b,core_area_um2,20410.4
efu_wide_b,die_area_um2,21674
efu_wide_b,excepted_endpoints,756
efu_wide_b,exceptions,13
efu_wide_b,hold_slack_ns,0.010005
efu_wide_b,max_delays_ns,16.111
efu_wide_b,period_ns,1.111
efu_wide_b,power_mw,30.9494
efu_wide_b,setup_slack_ns,0.008389
efu_wide_b,synth_cells,38304
efu_wide_b,timed_endpoints,24353
efu_wide_b,wire_length_um,329480
efu_wide_c,bench_cycles_per_result,3
efu_wide_c,bench_cycles_per_result_with_read,3
efu_wide_c,bench_latency_cycles,23
efu_wide_c,cell_area_um2,6548.81
efu_wide_c,core_area_um2,20410.4
efu_wide_c,die_area_um2,21674
efu_wide_c,excepted_endpoints,760
efu_wide_c,exceptions,13
efu_wide_c,hold_slack_ns,0.010005
efu_wide_c,max_delays_ns,16.111
efu_wide_c,period_ns,1.111
efu_wide_c,power_mw,30.9497
efu_wide_c,setup_slack_ns,0.008106
efu_wide_c,synth_cells,37892
efu_wide_c,timed_endpoints,24355
efu_wide_c,wire_length_um,329834
