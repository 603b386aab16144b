name,figure,value
opn_part,bench_cycles,2745
opn_part,bench_link_rate_depth3_pct,100
opn_part,bench_link_rate_pct,100
opn_part,bench_match_rate_pct,100
opn_part,bench_pair_latency_cycles,6
opn_part,bench_single_latency_cycles,6
opn_part,cell_area_um2,3836.99
opn_part,core_area_um2,13234
opn_part,die_area_um2,13306.3
opn_part,excepted_endpoints,8
opn_part,exceptions,5
opn_part,hold_slack_ns,0.007289
opn_part,max_delays_ns,0.2
opn_part,period_ns,0.937
opn_part,power_mw,23.1567
opn_part,setup_slack_ns,0.014472
opn_part,synth_cells,14334
opn_part,timed_endpoints,26376
opn_part,wire_length_um,233120
opn_row,bench_cycles,2745
opn_row,bench_link_rate_depth3_pct,100
opn_row,bench_link_rate_pct,100
opn_row,bench_match_rate_pct,100
opn_row,bench_pair_latency_cycles,6
opn_row,bench_single_latency_cycles,6
opn_row,cell_area_um2,836.236
opn_row,core_area_um2,118039
opn_row,die_area_um2,118684
opn_row,excepted_endpoints,298
opn_row,exceptions,12
opn_row,hold_slack_ns,0.003022
opn_row,max_delays_ns,17.811
opn_row,period_ns,0.937
opn_row,power_mw,186.475
opn_row,setup_slack_ns,0.005979
opn_row,synth_cells,3562
opn_row,timed_endpoints,23577
opn_row,wire_length_um,46484.4
opn_row_eco,bench_cycles,2745
opn_row_eco,bench_link_rate_depth3_pct,100
opn_row_eco,bench_link_rate_pct,100
opn_row_eco,bench_match_rate_pct,100
opn_row_eco,bench_pair_latency_cycles,6
opn_row_eco,bench_single_latency_cycles,6
opn_row_eco,cell_area_um2,836.353
opn_row_eco,core_area_um2,118039
opn_row_eco,die_area_um2,118684
opn_row_eco,eco_added_pct,0.019216
opn_row_eco,eco_changed_pct,2.20984
opn_row_eco,eco_moved_pct,0.019216
opn_row_eco,eco_resized_pct,2.17141
opn_row_eco,excepted_endpoints,298
opn_row_eco,exceptions,12
opn_row_eco,hold_slack_ns,0.003302
opn_row_eco,max_delays_ns,17.811
opn_row_eco,period_ns,0.937
opn_row_eco,power_mw,186.479
opn_row_eco,setup_slack_ns,0.005243
opn_row_eco,synth_cells,3562
opn_row_eco,timed_endpoints,23577
opn_row_eco,wire_length_um,57503.1
