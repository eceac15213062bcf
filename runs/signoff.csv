name,figure,value
kuusamo,bench_matched_bytes_per_cycle,62.66
kuusamo,bench_mismatched_cycles_per_tile,105.2
kuusamo,cell_area_um2,8482.76
kuusamo,core_area_um2,197849
kuusamo,die_area_um2,197849
kuusamo,excepted_endpoints,3088
kuusamo,exceptions,8
kuusamo,hold_slack_ns,-0.004083
kuusamo,max_delays_ns,10.8889
kuusamo,period_ns,0.88889
kuusamo,power_mw,237.628
kuusamo,setup_slack_ns,-0.08052
kuusamo,synth_cells,36651
kuusamo,timed_endpoints,56704
kuusamo,wire_length_um,1.57019e+06
kuusamo_lane,bench_matched_bytes_per_cycle,62.66
kuusamo_lane,bench_mismatched_cycles_per_tile,105.2
kuusamo_lane,cell_area_um2,8631.88
kuusamo_lane,core_area_um2,20065.5
kuusamo_lane,die_area_um2,20112.2
kuusamo_lane,excepted_endpoints,0
kuusamo_lane,exceptions,4
kuusamo_lane,hold_slack_ns,0.006094
kuusamo_lane,period_ns,0.88889
kuusamo_lane,power_mw,33.1096
kuusamo_lane,setup_slack_ns,0.010526
kuusamo_lane,synth_cells,49497
kuusamo_lane,timed_endpoints,48058
kuusamo_lane,wire_length_um,488374
