name,figure,value
cliffrose_acm,bench_eb_latency_cycles,6
cliffrose_acm,bench_fade_mw_rate_pct,100.28
cliffrose_acm,bench_throughput_pct,100
cliffrose_acm,cell_area_um2,649209
cliffrose_acm,core_area_um2,3.89801e+06
cliffrose_acm,die_area_um2,3.99984e+06
cliffrose_acm,die_aspect_ratio,1.5
cliffrose_acm,excepted_endpoints,6814
cliffrose_acm,exceptions,16
cliffrose_acm,hold_slack_ns,0.049622
cliffrose_acm,max_delays_ns,48.333
cliffrose_acm,period_ns,8.333
cliffrose_acm,power_mw,38.045
cliffrose_acm,setup_slack_ns,0.228991
cliffrose_acm,synth_cells,25369
cliffrose_acm,timed_endpoints,30069
cliffrose_acm,wire_length_um,2.75454e+06
cliffrose_acm_revb,bench_eb_latency_cycles,6
cliffrose_acm_revb,bench_fade_mw_rate_pct,100.28
cliffrose_acm_revb,bench_throughput_pct,100
cliffrose_acm_revb,cell_area_um2,649377
cliffrose_acm_revb,core_area_um2,3.89801e+06
cliffrose_acm_revb,die_area_um2,3.99984e+06
cliffrose_acm_revb,die_aspect_ratio,1.5
cliffrose_acm_revb,eco_disturbance_pct,0.418619
cliffrose_acm_revb,excepted_endpoints,6814
cliffrose_acm_revb,exceptions,16
cliffrose_acm_revb,hold_slack_ns,0.049625
cliffrose_acm_revb,max_delays_ns,48.333
cliffrose_acm_revb,period_ns,8.333
cliffrose_acm_revb,power_mw,38.3536
cliffrose_acm_revb,setup_slack_ns,0.160035
cliffrose_acm_revb,synth_cells,25369
cliffrose_acm_revb,timed_endpoints,30069
cliffrose_acm_revb,wire_length_um,2.81284e+06
