name,figure,value
rse,bench_cycles,20495
rse,bench_fwd_ingress_pct,100
rse,bench_lane_lead_words,9
rse,bench_ret_ingress_pct,100
rse,bench_ret_latency_cycles,12
rse,cell_area_um2,2.05972e+06
rse,core_area_um2,5.4041e+06
rse,die_area_um2,5.52295e+06
rse,excepted_endpoints,544
rse,exceptions,13
rse,hold_slack_ns,0.118413
rse,max_delays_ns,8.331
rse,period_ns,8.333
rse,power_mw,173.934
rse,setup_slack_ns,0.342606
rse,synth_cells,181884
rse,timed_endpoints,68465
rse,wire_length_um,7.7744e+06
