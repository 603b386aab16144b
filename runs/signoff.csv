name,figure,value
opn_part,bench_cycles,2745
opn_part,bench_link_rate_depth3_pct,100
opn_part,bench_link_rate_pct,100
opn_part,bench_match_rate_pct,100
opn_part,bench_pair_latency_cycles,6
opn_part,bench_single_latency_cycles,6
opn_part,cell_area_um2,3949.34
opn_part,core_area_um2,13234
opn_part,die_area_um2,13306.3
opn_part,excepted_endpoints,8
opn_part,exceptions,5
opn_part,hold_slack_ns,0.008095
opn_part,max_delays_ns,0.2
opn_part,period_ns,0.937
opn_part,power_mw,23.3275
opn_part,setup_slack_ns,0.020941
opn_part,synth_cells,14423
opn_part,timed_endpoints,26376
opn_part,wire_length_um,232536
opn_row,bench_cycles,2745
opn_row,bench_link_rate_depth3_pct,100
opn_row,bench_link_rate_pct,100
opn_row,bench_match_rate_pct,100
opn_row,bench_pair_latency_cycles,6
opn_row,bench_single_latency_cycles,6
opn_row,cell_area_um2,845.669
opn_row,core_area_um2,118039
opn_row,die_area_um2,118684
opn_row,excepted_endpoints,298
opn_row,exceptions,12
opn_row,hold_slack_ns,0.003893
opn_row,max_delays_ns,17.811
opn_row,period_ns,0.937
opn_row,power_mw,187.843
opn_row,setup_slack_ns,0.02637
opn_row,synth_cells,3562
opn_row,timed_endpoints,23577
opn_row,wire_length_um,46747.7
