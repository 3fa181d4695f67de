name,figure,value
rse,bench_cycles,20495
rse,bench_fwd_ingress_pct,100
rse,bench_lane_lead_words,9
rse,bench_ret_ingress_pct,100
rse,bench_ret_latency_cycles,11
rse,cell_area_um2,1.97355e+06
rse,core_area_um2,5.39122e+06
rse,die_area_um2,5.50985e+06
rse,excepted_endpoints,16246
rse,exceptions,14
rse,hold_slack_ns,-0.079925
rse,max_delays_ns,8.331
rse,period_ns,8.333
rse,power_mw,168.434
rse,setup_slack_ns,-3.50119
rse,synth_cells,179994
rse,timed_endpoints,75742
rse,wire_length_um,8.41657e+06
