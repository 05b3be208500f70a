name,figure,value
cliffrose_acm,bench_eb_latency_cycles,6
cliffrose_acm,bench_fade_mw_rate_pct,100.28
cliffrose_acm,bench_throughput_pct,100
cliffrose_acm,cell_area_um2,674634
cliffrose_acm,core_area_um2,3.89801e+06
cliffrose_acm,die_area_um2,3.99984e+06
cliffrose_acm,die_aspect_ratio,1.5
cliffrose_acm,excepted_endpoints,6766
cliffrose_acm,exceptions,16
cliffrose_acm,hold_slack_ns,0.041468
cliffrose_acm,max_delays_ns,47.5
cliffrose_acm,period_ns,8.333
cliffrose_acm,power_mw,38.6762
cliffrose_acm,setup_slack_ns,0.754473
cliffrose_acm,synth_cells,27608
cliffrose_acm,timed_endpoints,30254
cliffrose_acm,wire_length_um,3.00277e+06
cliffrose_acm_133,bench_eb_latency_cycles,6
cliffrose_acm_133,bench_fade_mw_rate_pct,100.12
cliffrose_acm_133,bench_throughput_pct,100
cliffrose_acm_133,cell_area_um2,674634
cliffrose_acm_133,core_area_um2,3.89801e+06
cliffrose_acm_133,die_area_um2,3.99984e+06
cliffrose_acm_133,die_aspect_ratio,1.5
cliffrose_acm_133,excepted_endpoints,6766
cliffrose_acm_133,exceptions,16
cliffrose_acm_133,hold_slack_ns,0.041468
cliffrose_acm_133,max_delays_ns,47.5
cliffrose_acm_133,period_ns,7.5
cliffrose_acm_133,power_mw,42.4631
cliffrose_acm_133,setup_slack_ns,-0.078527
cliffrose_acm_133,synth_cells,27608
cliffrose_acm_133,timed_endpoints,30254
cliffrose_acm_133,wire_length_um,3.00277e+06
cliffrose_acm_revb,bench_eb_latency_cycles,6
cliffrose_acm_revb,bench_fade_mw_rate_pct,100.28
cliffrose_acm_revb,bench_throughput_pct,100
cliffrose_acm_revb,cell_area_um2,674685
cliffrose_acm_revb,core_area_um2,3.89801e+06
cliffrose_acm_revb,die_area_um2,3.99984e+06
cliffrose_acm_revb,die_aspect_ratio,1.5
cliffrose_acm_revb,eco_disturbance_pct,0.354101
cliffrose_acm_revb,excepted_endpoints,6766
cliffrose_acm_revb,exceptions,16
cliffrose_acm_revb,hold_slack_ns,0.041468
cliffrose_acm_revb,max_delays_ns,48.333
cliffrose_acm_revb,period_ns,8.333
cliffrose_acm_revb,power_mw,39.013
cliffrose_acm_revb,setup_slack_ns,0.231803
cliffrose_acm_revb,synth_cells,27608
cliffrose_acm_revb,timed_endpoints,30254
cliffrose_acm_revb,wire_length_um,3.06637e+06
