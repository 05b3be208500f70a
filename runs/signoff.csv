name,figure,value
cliffrose_acm,bench_buffer_pairs,512
cliffrose_acm,bench_descriptor_segments,268
cliffrose_acm,bench_eb_latency_cycles,6
cliffrose_acm,bench_fade_mw_rate_pct,100.28
cliffrose_acm,bench_throughput_pct,100
cliffrose_acm,cell_area_um2,679950
cliffrose_acm,core_area_um2,3.89801e+06
cliffrose_acm,die_area_um2,3.99984e+06
cliffrose_acm,die_aspect_ratio,1.5
cliffrose_acm,excepted_endpoints,6870
cliffrose_acm,exceptions,16
cliffrose_acm,hold_slack_ns,0.025037
cliffrose_acm,max_delays_ns,47.5
cliffrose_acm,period_ns,8.333
cliffrose_acm,power_mw,38.3275
cliffrose_acm,setup_slack_ns,0.914778
cliffrose_acm,synth_cells,27811
cliffrose_acm,timed_endpoints,30380
cliffrose_acm,wire_length_um,2.86609e+06
cliffrose_acm_133,bench_buffer_pairs,512
cliffrose_acm_133,bench_descriptor_segments,268
cliffrose_acm_133,bench_eb_latency_cycles,6
cliffrose_acm_133,bench_fade_mw_rate_pct,100.12
cliffrose_acm_133,bench_throughput_pct,100
cliffrose_acm_133,cell_area_um2,679950
cliffrose_acm_133,core_area_um2,3.89801e+06
cliffrose_acm_133,die_area_um2,3.99984e+06
cliffrose_acm_133,die_aspect_ratio,1.5
cliffrose_acm_133,excepted_endpoints,6870
cliffrose_acm_133,exceptions,16
cliffrose_acm_133,hold_slack_ns,0.025037
cliffrose_acm_133,max_delays_ns,47.5
cliffrose_acm_133,period_ns,7.5
cliffrose_acm_133,power_mw,42.0715
cliffrose_acm_133,setup_slack_ns,0.081778
cliffrose_acm_133,synth_cells,27811
cliffrose_acm_133,timed_endpoints,30380
cliffrose_acm_133,wire_length_um,2.86609e+06
cliffrose_acm_a1,bench_buffer_pairs,512
cliffrose_acm_a1,bench_descriptor_segments,268
cliffrose_acm_a1,bench_eb_latency_cycles,6
cliffrose_acm_a1,bench_fade_mw_rate_pct,100.28
cliffrose_acm_a1,bench_throughput_pct,100
cliffrose_acm_a1,cell_area_um2,679950
cliffrose_acm_a1,core_area_um2,3.89801e+06
cliffrose_acm_a1,die_area_um2,3.99984e+06
cliffrose_acm_a1,die_aspect_ratio,1.5
cliffrose_acm_a1,excepted_endpoints,6870
cliffrose_acm_a1,exceptions,16
cliffrose_acm_a1,hold_slack_ns,0.025035
cliffrose_acm_a1,max_delays_ns,47.5
cliffrose_acm_a1,period_ns,8.333
cliffrose_acm_a1,power_mw,38.3278
cliffrose_acm_a1,setup_slack_ns,0.914779
cliffrose_acm_a1,synth_cells,27805
cliffrose_acm_a1,timed_endpoints,30382
cliffrose_acm_a1,wire_length_um,2.8688e+06
cliffrose_acm_a1_133,bench_buffer_pairs,512
cliffrose_acm_a1_133,bench_descriptor_segments,268
cliffrose_acm_a1_133,bench_eb_latency_cycles,6
cliffrose_acm_a1_133,bench_fade_mw_rate_pct,100.12
cliffrose_acm_a1_133,bench_throughput_pct,100
cliffrose_acm_a1_133,cell_area_um2,679950
cliffrose_acm_a1_133,core_area_um2,3.89801e+06
cliffrose_acm_a1_133,die_area_um2,3.99984e+06
cliffrose_acm_a1_133,die_aspect_ratio,1.5
cliffrose_acm_a1_133,excepted_endpoints,6870
cliffrose_acm_a1_133,exceptions,16
cliffrose_acm_a1_133,hold_slack_ns,0.025035
cliffrose_acm_a1_133,max_delays_ns,47.5
cliffrose_acm_a1_133,period_ns,7.5
cliffrose_acm_a1_133,power_mw,42.0718
cliffrose_acm_a1_133,setup_slack_ns,0.081779
cliffrose_acm_a1_133,synth_cells,27805
cliffrose_acm_a1_133,timed_endpoints,30382
cliffrose_acm_a1_133,wire_length_um,2.8688e+06
cliffrose_acm_compact,bench_buffer_pairs,512
cliffrose_acm_compact,bench_descriptor_segments,268
cliffrose_acm_compact,bench_eb_latency_cycles,6
cliffrose_acm_compact,bench_fade_mw_rate_pct,100.28
cliffrose_acm_compact,bench_throughput_pct,100
cliffrose_acm_compact,cell_area_um2,682423
cliffrose_acm_compact,core_area_um2,3.39061e+06
cliffrose_acm_compact,die_area_um2,3.49045e+06
cliffrose_acm_compact,die_aspect_ratio,1.5
cliffrose_acm_compact,excepted_endpoints,6898
cliffrose_acm_compact,exceptions,16
cliffrose_acm_compact,hold_slack_ns,0.022874
cliffrose_acm_compact,max_delays_ns,47.5
cliffrose_acm_compact,period_ns,8.333
cliffrose_acm_compact,power_mw,38.2372
cliffrose_acm_compact,setup_slack_ns,0.735517
cliffrose_acm_compact,synth_cells,27811
cliffrose_acm_compact,timed_endpoints,30381
cliffrose_acm_compact,wire_length_um,2.9896e+06
cliffrose_acm_compact_133,bench_buffer_pairs,512
cliffrose_acm_compact_133,bench_descriptor_segments,268
cliffrose_acm_compact_133,bench_eb_latency_cycles,6
cliffrose_acm_compact_133,bench_fade_mw_rate_pct,100.12
cliffrose_acm_compact_133,bench_throughput_pct,100
cliffrose_acm_compact_133,cell_area_um2,682423
cliffrose_acm_compact_133,core_area_um2,3.39061e+06
cliffrose_acm_compact_133,die_area_um2,3.49045e+06
cliffrose_acm_compact_133,die_aspect_ratio,1.5
cliffrose_acm_compact_133,excepted_endpoints,6898
cliffrose_acm_compact_133,exceptions,16
cliffrose_acm_compact_133,hold_slack_ns,0.022874
cliffrose_acm_compact_133,max_delays_ns,47.5
cliffrose_acm_compact_133,period_ns,7.5
cliffrose_acm_compact_133,power_mw,41.9587
cliffrose_acm_compact_133,setup_slack_ns,0.015663
cliffrose_acm_compact_133,synth_cells,27811
cliffrose_acm_compact_133,timed_endpoints,30381
cliffrose_acm_compact_133,wire_length_um,2.9896e+06
cliffrose_acm_deep,bench_buffer_pairs,1024
cliffrose_acm_deep,bench_descriptor_segments,524
cliffrose_acm_deep,bench_eb_latency_cycles,6
cliffrose_acm_deep,bench_fade_mw_rate_pct,100.28
cliffrose_acm_deep,bench_throughput_pct,100
cliffrose_acm_deep,cell_area_um2,692878
cliffrose_acm_deep,core_area_um2,5.47556e+06
cliffrose_acm_deep,die_area_um2,5.59648e+06
cliffrose_acm_deep,die_aspect_ratio,1.07206
cliffrose_acm_deep,excepted_endpoints,7060
cliffrose_acm_deep,exceptions,16
cliffrose_acm_deep,hold_slack_ns,0.048301
cliffrose_acm_deep,max_delays_ns,47.5
cliffrose_acm_deep,period_ns,8.333
cliffrose_acm_deep,power_mw,42.4504
cliffrose_acm_deep,setup_slack_ns,0.077093
cliffrose_acm_deep,synth_cells,28380
cliffrose_acm_deep,timed_endpoints,31024
cliffrose_acm_deep,wire_length_um,3.08647e+06
cliffrose_acm_revb,bench_buffer_pairs,512
cliffrose_acm_revb,bench_descriptor_segments,268
cliffrose_acm_revb,bench_eb_latency_cycles,6
cliffrose_acm_revb,bench_fade_mw_rate_pct,100.28
cliffrose_acm_revb,bench_throughput_pct,100
cliffrose_acm_revb,cell_area_um2,680119
cliffrose_acm_revb,core_area_um2,3.89801e+06
cliffrose_acm_revb,die_area_um2,3.99984e+06
cliffrose_acm_revb,die_aspect_ratio,1.5
cliffrose_acm_revb,eco_disturbance_pct,0.366148
cliffrose_acm_revb,excepted_endpoints,6870
cliffrose_acm_revb,exceptions,16
cliffrose_acm_revb,hold_slack_ns,0.049911
cliffrose_acm_revb,max_delays_ns,48.333
cliffrose_acm_revb,period_ns,8.333
cliffrose_acm_revb,power_mw,38.5969
cliffrose_acm_revb,setup_slack_ns,0.551292
cliffrose_acm_revb,synth_cells,27811
cliffrose_acm_revb,timed_endpoints,30380
cliffrose_acm_revb,wire_length_um,2.92502e+06
