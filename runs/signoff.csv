name,figure,value
rse,bench_cycles,20495
rse,bench_fwd_ingress_pct,100
rse,bench_lane_lead_words,9
rse,bench_ret_ingress_pct,100
rse,bench_ret_latency_cycles,11
rse,cell_area_um2,2.0233e+06
rse,core_area_um2,5.39122e+06
rse,die_area_um2,5.50985e+06
rse,excepted_endpoints,542
rse,exceptions,13
rse,hold_slack_ns,0.016825
rse,max_delays_ns,8.331
rse,period_ns,8.333
rse,power_mw,171.01
rse,setup_slack_ns,0.394634
rse,synth_cells,179994
rse,timed_endpoints,68155
rse,wire_length_um,7.68369e+06
