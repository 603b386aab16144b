name,figure,value
opn_part,bench_cycles,2094
opn_part,bench_link_rate_depth3_pct,100
opn_part,bench_link_rate_pct,100
opn_part,bench_match_rate_pct,100
opn_part,bench_pair_latency_cycles,6
opn_part,bench_single_latency_cycles,6
opn_part,cell_area_um2,3443.94
opn_part,core_area_um2,12153
opn_part,die_area_um2,12222
opn_part,excepted_endpoints,8
opn_part,exceptions,5
opn_part,hold_slack_ns,0.006273
opn_part,max_delays_ns,0.2
opn_part,period_ns,0.937
opn_part,power_mw,23.8187
opn_part,setup_slack_ns,0.002114
opn_part,synth_cells,12141
opn_part,timed_endpoints,23250
opn_part,wire_length_um,219463
opn_row,bench_cycles,2094
opn_row,bench_link_rate_depth3_pct,100
opn_row,bench_link_rate_pct,100
opn_row,bench_match_rate_pct,100
opn_row,bench_pair_latency_cycles,6
opn_row,bench_single_latency_cycles,6
opn_row,cell_area_um2,882.455
opn_row,core_area_um2,108925
opn_row,die_area_um2,109544
opn_row,excepted_endpoints,298
opn_row,exceptions,12
opn_row,hold_slack_ns,-0.030972
opn_row,max_delays_ns,17.811
opn_row,period_ns,0.937
opn_row,power_mw,191.412
opn_row,setup_slack_ns,-0.04559
opn_row,synth_cells,3481
opn_row,timed_endpoints,23517
opn_row,wire_length_um,46113.2
