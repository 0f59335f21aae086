name,figure,value
efu,bench_cycles_per_result,3
efu,bench_cycles_per_result_with_read,3
efu,bench_latency_cycles,23
efu,cell_area_um2,6470.39
efu,core_area_um2,24471.5
efu,die_area_um2,25853.5
efu,excepted_endpoints,680
efu,exceptions,11
efu,hold_slack_ns,0.011347
efu,max_delays_ns,11.111
efu,period_ns,1.111
efu,power_mw,41.2971
efu,setup_slack_ns,0.043023
efu,synth_cells,37744
efu,timed_endpoints,24145
efu,wire_length_um,331760
efu_1ghz,bench_cycles_per_result,3
efu_1ghz,bench_cycles_per_result_with_read,3
efu_1ghz,bench_latency_cycles,23
efu_1ghz,cell_area_um2,6565.55
efu_1ghz,core_area_um2,24471.5
efu_1ghz,die_area_um2,25853.5
efu_1ghz,excepted_endpoints,680
efu_1ghz,exceptions,11
efu_1ghz,hold_slack_ns,0.007415
efu_1ghz,max_delays_ns,11
efu_1ghz,period_ns,1
efu_1ghz,power_mw,44.3503
efu_1ghz,setup_slack_ns,0.042386
efu_1ghz,synth_cells,39274
efu_1ghz,timed_endpoints,24145
efu_1ghz,wire_length_um,340149
efu_1ghz_b,bench_cycles_per_result,3
efu_1ghz_b,bench_cycles_per_result_with_read,3
efu_1ghz_b,bench_latency_cycles,23
efu_1ghz_b,cell_area_um2,6565.55
efu_1ghz_b,core_area_um2,24471.5
efu_1ghz_b,die_area_um2,25853.5
efu_1ghz_b,excepted_endpoints,684
efu_1ghz_b,exceptions,11
efu_1ghz_b,hold_slack_ns,0.007415
efu_1ghz_b,max_delays_ns,11
efu_1ghz_b,period_ns,1
efu_1ghz_b,power_mw,44.3505
efu_1ghz_b,setup_slack_ns,0.043012
efu_1ghz_b,synth_cells,38972
efu_1ghz_b,timed_endpoints,24147
efu_1ghz_b,wire_length_um,340453
efu_b,bench_cycles_per_result,3
efu_b,bench_cycles_per_result_with_read,3
efu_b,bench_latency_cycles,23
efu_b,cell_area_um2,6470.39
efu_b,core_area_um2,24471.5
efu_b,die_area_um2,25853.5
efu_b,excepted_endpoints,684
efu_b,exceptions,11
efu_b,hold_slack_ns,0.011347
efu_b,max_delays_ns,11.111
efu_b,period_ns,1.111
efu_b,power_mw,41.2976
efu_b,setup_slack_ns,0.043022
efu_b,synth_cells,37951
efu_b,timed_endpoints,24147
efu_b,wire_length_um,331982
efu_compact,bench_cycles_per_result,3
efu_compact,bench_cycles_per_result_with_read,3
efu_compact,bench_latency_cycles,23
efu_compact,cell_area_um2,6449
efu_compact,core_area_um2,20410.4
efu_compact,die_area_um2,21674
efu_compact,excepted_endpoints,680
efu_compact,exceptions,11
efu_compact,hold_slack_ns,0.008913
efu_compact,max_delays_ns,11.111
efu_compact,period_ns,1.111
efu_compact,power_mw,41.1234
efu_compact,setup_slack_ns,0.036113
efu_compact,synth_cells,37744
efu_compact,timed_endpoints,24145
efu_compact,wire_length_um,316086
efu_compact_b,bench_cycles_per_result,3
efu_compact_b,bench_cycles_per_result_with_read,3
efu_compact_b,bench_latency_cycles,23
efu_compact_b,cell_area_um2,6449
efu_compact_b,core_area_um2,20410.4
efu_compact_b,die_area_um2,21674
efu_compact_b,excepted_endpoints,684
efu_compact_b,exceptions,11
efu_compact_b,hold_slack_ns,0.008935
efu_compact_b,max_delays_ns,11.111
efu_compact_b,period_ns,1.111
efu_compact_b,power_mw,41.1236
efu_compact_b,setup_slack_ns,0.036122
efu_compact_b,synth_cells,37951
efu_compact_b,timed_endpoints,24147
efu_compact_b,wire_length_um,316362
efu_compact_c,bench_cycles_per_result,3
efu_compact_c,bench_cycles_per_result_with_read,3
efu_compact_c,bench_latency_cycles,23
efu_compact_c,cell_area_um2,6449
efu_compact_c,core_area_um2,20410.4
efu_compact_c,die_area_um2,21674
efu_compact_c,excepted_endpoints,688
efu_compact_c,exceptions,11
efu_compact_c,hold_slack_ns,0.008957
efu_compact_c,max_delays_ns,11.111
efu_compact_c,period_ns,1.111
efu_compact_c,power_mw,41.1239
efu_compact_c,setup_slack_ns,0.036091
efu_compact_c,synth_cells,38015
efu_compact_c,timed_endpoints,24149
efu_compact_c,wire_length_um,316751
efu_wide,bench_cycles_per_result,3
efu_wide,bench_cycles_per_result_with_read,3
efu_wide,bench_latency_cycles,23
efu_wide,cell_area_um2,6535.85
efu_wide,core_area_um2,20410.4
efu_wide,die_area_um2,21674
efu_wide,excepted_endpoints,684
efu_wide,exceptions,11
efu_wide,hold_slack_ns,0.00883
efu_wide,max_delays_ns,11.111
efu_wide,period_ns,1.111
efu_wide,power_mw,30.946
efu_wide,setup_slack_ns,0.042139
efu_wide,synth_cells,38242
efu_wide,timed_endpoints,24351
efu_wide,wire_length_um,328620
efu_wide_b,bench_cycles_per_result,3
efu_wide_b,bench_cycles_per_result_with_read,3
efu_wide_b,bench_latency_cycles,23
efu_wide_b,cell_area_um2,6535.85
efu_wide_b,core_area_um2,20410.4
efu_wide_b,die_area_um2,21674
efu_wide_b,excepted_endpoints,688
efu_wide_b,exceptions,11
efu_wide_b,hold_slack_ns,0.008833
efu_wide_b,max_delays_ns,11.111
efu_wide_b,period_ns,1.111
efu_wide_b,power_mw,30.9462
efu_wide_b,setup_slack_ns,0.04213
efu_wide_b,synth_cells,38122
efu_wide_b,timed_endpoints,24353
efu_wide_b,wire_length_um,328996
efu_wide_c,bench_cycles_per_result,3
efu_wide_c,bench_cycles_per_result_with_read,3
efu_wide_c,bench_latency_cycles,23
efu_wide_c,cell_area_um2,6535.85
efu_wide_c,core_area_um2,20410.4
efu_wide_c,die_area_um2,21674
efu_wide_c,excepted_endpoints,692
efu_wide_c,exceptions,11
efu_wide_c,hold_slack_ns,0.008834
efu_wide_c,max_delays_ns,11.111
efu_wide_c,period_ns,1.111
efu_wide_c,power_mw,30.9464
efu_wide_c,setup_slack_ns,0.042125
efu_wide_c,synth_cells,38149
efu_wide_c,timed_endpoints,24355
efu_wide_c,wire_length_um,329240
