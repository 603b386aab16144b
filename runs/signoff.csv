name,figure,value
opn_part,bench_cycles,2745
opn_part,bench_link_rate_depth3_pct,100
opn_part,bench_link_rate_pct,100
opn_part,bench_match_rate_pct,100
opn_part,bench_pair_latency_cycles,6
opn_part,bench_single_latency_cycles,6
opn_part,cell_area_um2,3572.71
opn_part,core_area_um2,12457.2
opn_part,die_area_um2,12527.1
opn_part,excepted_endpoints,8
opn_part,exceptions,5
opn_part,hold_floor_ns,0.008618
opn_part,hold_slack_ns,0.008618
opn_part,max_delays_ns,0.2
opn_part,period_ns,0.937
opn_part,power_mw,23.0839
opn_part,setup_floor_ns,0.017809
opn_part,setup_slack_ns,0.017809
opn_part,synth_cells,14334
opn_part,timed_endpoints,26428
opn_part,wire_length_um,239537
opn_row,bench_cycles,2745
opn_row,bench_link_rate_depth3_pct,100
opn_row,bench_link_rate_pct,100
opn_row,bench_match_rate_pct,100
opn_row,bench_pair_latency_cycles,6
opn_row,bench_single_latency_cycles,6
opn_row,cell_area_um2,862.699
opn_row,core_area_um2,111492
opn_row,die_area_um2,112118
opn_row,excepted_endpoints,298
opn_row,exceptions,12
opn_row,hold_floor_ns,0.007482
opn_row,hold_slack_ns,0.007482
opn_row,max_delays_ns,17.811
opn_row,period_ns,0.937
opn_row,power_mw,185.75
opn_row,setup_floor_ns,0.017956
opn_row,setup_slack_ns,0.017956
opn_row,synth_cells,3583
opn_row,timed_endpoints,23605
opn_row,wire_length_um,46322.4
opn_row_eco,bench_cycles,2745
opn_row_eco,bench_link_rate_depth3_pct,100
opn_row_eco,bench_link_rate_pct,100
opn_row_eco,bench_match_rate_pct,100
opn_row_eco,bench_pair_latency_cycles,6
opn_row_eco,bench_single_latency_cycles,6
opn_row_eco,cell_area_um2,863.078
opn_row_eco,core_area_um2,111492
opn_row_eco,die_area_um2,112118
opn_row_eco,eco_added_pct,0.0179953
opn_row_eco,eco_changed_pct,0.737808
opn_row_eco,eco_moved_pct,0.053986
opn_row_eco,eco_resized_pct,0.665827
opn_row_eco,excepted_endpoints,298
opn_row_eco,exceptions,12
opn_row_eco,hold_floor_ns,0.007858
opn_row_eco,hold_slack_ns,0.007858
opn_row_eco,max_delays_ns,17.811
opn_row_eco,period_ns,0.937
opn_row_eco,power_mw,185.754
opn_row_eco,setup_floor_ns,0.016599
opn_row_eco,setup_slack_ns,0.016599
opn_row_eco,synth_cells,3583
opn_row_eco,timed_endpoints,23605
opn_row_eco,wire_length_um,58625.9
opn_row_metal,bench_cycles,2745
opn_row_metal,bench_link_rate_depth3_pct,100
opn_row_metal,bench_link_rate_pct,100
opn_row_metal,bench_match_rate_pct,100
opn_row_metal,bench_pair_latency_cycles,6
opn_row_metal,bench_single_latency_cycles,6
opn_row_metal,cell_area_um2,863.078
opn_row_metal,core_area_um2,111492
opn_row_metal,die_area_um2,112118
opn_row_metal,excepted_endpoints,298
opn_row_metal,exceptions,12
opn_row_metal,hold_floor_ns,0.007878
opn_row_metal,hold_slack_ns,0.007878
opn_row_metal,max_delays_ns,17.811
opn_row_metal,metal_cells_changed,0
opn_row_metal,metal_nets_rerouted,34
opn_row_metal,period_ns,0.937
opn_row_metal,power_mw,185.754
opn_row_metal,setup_floor_ns,0.016562
opn_row_metal,setup_slack_ns,0.016562
opn_row_metal,synth_cells,3609
opn_row_metal,timed_endpoints,23607
opn_row_metal,wire_length_um,59145.5
