name,figure,value
cliffrose_acm,bench_eb_latency_cycles,6
cliffrose_acm,bench_fade_mw_rate_pct,100.28
cliffrose_acm,bench_throughput_pct,100
cliffrose_acm,cell_area_um2,681886
cliffrose_acm,core_area_um2,3.89801e+06
cliffrose_acm,die_area_um2,3.99984e+06
cliffrose_acm,die_aspect_ratio,1.5
cliffrose_acm,excepted_endpoints,6854
cliffrose_acm,exceptions,16
cliffrose_acm,hold_slack_ns,0.051521
cliffrose_acm,max_delays_ns,47.5
cliffrose_acm,period_ns,8.333
cliffrose_acm,power_mw,38.8158
cliffrose_acm,setup_slack_ns,0.692872
cliffrose_acm,synth_cells,27693
cliffrose_acm,timed_endpoints,30374
cliffrose_acm,wire_length_um,2.95443e+06
cliffrose_acm_133,bench_eb_latency_cycles,6
cliffrose_acm_133,bench_fade_mw_rate_pct,100.12
cliffrose_acm_133,bench_throughput_pct,100
cliffrose_acm_133,cell_area_um2,681886
cliffrose_acm_133,core_area_um2,3.89801e+06
cliffrose_acm_133,die_area_um2,3.99984e+06
cliffrose_acm_133,die_aspect_ratio,1.5
cliffrose_acm_133,excepted_endpoints,6854
cliffrose_acm_133,exceptions,16
cliffrose_acm_133,hold_slack_ns,0.051521
cliffrose_acm_133,max_delays_ns,47.5
cliffrose_acm_133,period_ns,7.5
cliffrose_acm_133,power_mw,42.6017
cliffrose_acm_133,setup_slack_ns,0.01554
cliffrose_acm_133,synth_cells,27693
cliffrose_acm_133,timed_endpoints,30374
cliffrose_acm_133,wire_length_um,2.95443e+06
cliffrose_acm_a1,bench_eb_latency_cycles,6
cliffrose_acm_a1,bench_fade_mw_rate_pct,100.28
cliffrose_acm_a1,bench_throughput_pct,100
cliffrose_acm_a1,cell_area_um2,681886
cliffrose_acm_a1,core_area_um2,3.89801e+06
cliffrose_acm_a1,die_area_um2,3.99984e+06
cliffrose_acm_a1,die_aspect_ratio,1.5
cliffrose_acm_a1,excepted_endpoints,6854
cliffrose_acm_a1,exceptions,16
cliffrose_acm_a1,hold_slack_ns,0.051658
cliffrose_acm_a1,max_delays_ns,47.5
cliffrose_acm_a1,period_ns,8.333
cliffrose_acm_a1,power_mw,38.8165
cliffrose_acm_a1,setup_slack_ns,0.692872
cliffrose_acm_a1,synth_cells,27748
cliffrose_acm_a1,timed_endpoints,30376
cliffrose_acm_a1,wire_length_um,2.95793e+06
cliffrose_acm_a1_133,bench_eb_latency_cycles,6
cliffrose_acm_a1_133,bench_fade_mw_rate_pct,100.12
cliffrose_acm_a1_133,bench_throughput_pct,100
cliffrose_acm_a1_133,cell_area_um2,681886
cliffrose_acm_a1_133,core_area_um2,3.89801e+06
cliffrose_acm_a1_133,die_area_um2,3.99984e+06
cliffrose_acm_a1_133,die_aspect_ratio,1.5
cliffrose_acm_a1_133,excepted_endpoints,6854
cliffrose_acm_a1_133,exceptions,16
cliffrose_acm_a1_133,hold_slack_ns,0.051658
cliffrose_acm_a1_133,max_delays_ns,47.5
cliffrose_acm_a1_133,period_ns,7.5
cliffrose_acm_a1_133,power_mw,42.6025
cliffrose_acm_a1_133,setup_slack_ns,0.015555
cliffrose_acm_a1_133,synth_cells,27748
cliffrose_acm_a1_133,timed_endpoints,30376
cliffrose_acm_a1_133,wire_length_um,2.95793e+06
cliffrose_acm_compact,bench_eb_latency_cycles,6
cliffrose_acm_compact,bench_fade_mw_rate_pct,100.28
cliffrose_acm_compact,bench_throughput_pct,100
cliffrose_acm_compact,cell_area_um2,677515
cliffrose_acm_compact,core_area_um2,3.39061e+06
cliffrose_acm_compact,die_area_um2,3.49045e+06
cliffrose_acm_compact,die_aspect_ratio,1.5
cliffrose_acm_compact,excepted_endpoints,6862
cliffrose_acm_compact,exceptions,16
cliffrose_acm_compact,hold_slack_ns,0.039345
cliffrose_acm_compact,max_delays_ns,47.5
cliffrose_acm_compact,period_ns,8.333
cliffrose_acm_compact,power_mw,37.9473
cliffrose_acm_compact,setup_slack_ns,0.407036
cliffrose_acm_compact,synth_cells,27693
cliffrose_acm_compact,timed_endpoints,30319
cliffrose_acm_compact,wire_length_um,2.97176e+06
cliffrose_acm_compact_133,bench_eb_latency_cycles,6
cliffrose_acm_compact_133,bench_fade_mw_rate_pct,100.12
cliffrose_acm_compact_133,bench_throughput_pct,100
cliffrose_acm_compact_133,cell_area_um2,677515
cliffrose_acm_compact_133,core_area_um2,3.39061e+06
cliffrose_acm_compact_133,die_area_um2,3.49045e+06
cliffrose_acm_compact_133,die_aspect_ratio,1.5
cliffrose_acm_compact_133,excepted_endpoints,6862
cliffrose_acm_compact_133,exceptions,16
cliffrose_acm_compact_133,hold_slack_ns,0.039345
cliffrose_acm_compact_133,max_delays_ns,47.5
cliffrose_acm_compact_133,period_ns,7.5
cliffrose_acm_compact_133,power_mw,41.6288
cliffrose_acm_compact_133,setup_slack_ns,0.093476
cliffrose_acm_compact_133,synth_cells,27693
cliffrose_acm_compact_133,timed_endpoints,30319
cliffrose_acm_compact_133,wire_length_um,2.97176e+06
cliffrose_acm_deep,bench_buffer_pairs,1024
cliffrose_acm_deep,bench_descriptor_segments,524
cliffrose_acm_deep,bench_eb_latency_cycles,6
cliffrose_acm_deep,bench_fade_mw_rate_pct,100.28
cliffrose_acm_deep,bench_throughput_pct,100
cliffrose_acm_deep,cell_area_um2,688006
cliffrose_acm_deep,core_area_um2,5.47556e+06
cliffrose_acm_deep,die_area_um2,5.59648e+06
cliffrose_acm_deep,die_aspect_ratio,1.07206
cliffrose_acm_deep,excepted_endpoints,6990
cliffrose_acm_deep,exceptions,16
cliffrose_acm_deep,hold_slack_ns,0.042109
cliffrose_acm_deep,max_delays_ns,47.5
cliffrose_acm_deep,period_ns,8.333
cliffrose_acm_deep,power_mw,42.221
cliffrose_acm_deep,setup_slack_ns,0.096211
cliffrose_acm_deep,synth_cells,28111
cliffrose_acm_deep,timed_endpoints,30931
cliffrose_acm_deep,wire_length_um,3.0554e+06
cliffrose_acm_revb,bench_eb_latency_cycles,6
cliffrose_acm_revb,bench_fade_mw_rate_pct,100.28
cliffrose_acm_revb,bench_throughput_pct,100
cliffrose_acm_revb,cell_area_um2,682026
cliffrose_acm_revb,core_area_um2,3.89801e+06
cliffrose_acm_revb,die_area_um2,3.99984e+06
cliffrose_acm_revb,die_aspect_ratio,1.5
cliffrose_acm_revb,eco_disturbance_pct,0.36687
cliffrose_acm_revb,excepted_endpoints,6854
cliffrose_acm_revb,exceptions,16
cliffrose_acm_revb,hold_slack_ns,0.051533
cliffrose_acm_revb,max_delays_ns,48.333
cliffrose_acm_revb,period_ns,8.333
cliffrose_acm_revb,power_mw,39.0923
cliffrose_acm_revb,setup_slack_ns,0.318204
cliffrose_acm_revb,synth_cells,27693
cliffrose_acm_revb,timed_endpoints,30374
cliffrose_acm_revb,wire_length_um,3.00954e+06
