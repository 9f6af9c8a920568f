name,figure,value
gelada_rru,bench_direct_hit_cycles,28
gelada_rru,bench_four_pass_cycles,103
gelada_rru,bench_requests_per_kcycle,974
gelada_rru,bench_traffic_end_ns,5419
gelada_rru,bench_traffic_start_ns,3081
gelada_rru,cell_area_um2,11859.4
gelada_rru,core_area_um2,61733.3
gelada_rru,die_area_um2,63389.3
gelada_rru,excepted_endpoints,896
gelada_rru,exceptions,10
gelada_rru,hold_slack_ns,0.003965
gelada_rru,max_delays_ns,0.74
gelada_rru,period_ns,0.74
gelada_rru,power_mw,225.958
gelada_rru,setup_slack_ns,0.061029
gelada_rru,synth_cells,56097
gelada_rru,timed_endpoints,84204
gelada_rru,wire_length_um,829985
gelada_rru_1450,bench_direct_hit_cycles,28
gelada_rru_1450,bench_four_pass_cycles,103
gelada_rru_1450,bench_requests_per_kcycle,974
gelada_rru_1450,bench_traffic_end_ns,5193
gelada_rru_1450,bench_traffic_start_ns,3013
gelada_rru_1450,cell_area_um2,11859.4
gelada_rru_1450,core_area_um2,61733.3
gelada_rru_1450,die_area_um2,63389.3
gelada_rru_1450,excepted_endpoints,896
gelada_rru_1450,exceptions,10
gelada_rru_1450,hold_slack_ns,0.003965
gelada_rru_1450,max_delays_ns,0.689
gelada_rru_1450,period_ns,0.689
gelada_rru_1450,power_mw,242.311
gelada_rru_1450,setup_slack_ns,0.010029
gelada_rru_1450,synth_cells,56097
gelada_rru_1450,timed_endpoints,84204
gelada_rru_1450,wire_length_um,829985
gelada_rru_respin,bench_direct_hit_cycles,28
gelada_rru_respin,bench_four_pass_cycles,103
gelada_rru_respin,bench_longest_accept_gap,7
gelada_rru_respin,bench_requests_per_kcycle,974
gelada_rru_respin,bench_traffic_end_ns,5419
gelada_rru_respin,bench_traffic_start_ns,3081
gelada_rru_respin,cell_area_um2,11859.4
gelada_rru_respin,core_area_um2,61733.3
gelada_rru_respin,die_area_um2,63389.3
gelada_rru_respin,excepted_endpoints,896
gelada_rru_respin,exceptions,10
gelada_rru_respin,hold_slack_ns,0.004089
gelada_rru_respin,max_delays_ns,0.74
gelada_rru_respin,period_ns,0.74
gelada_rru_respin,power_mw,225.988
gelada_rru_respin,setup_slack_ns,0.060341
gelada_rru_respin,synth_cells,55718
gelada_rru_respin,timed_endpoints,84228
gelada_rru_respin,wire_length_um,830278
gelada_rru_respin1,bench_direct_hit_cycles,28
gelada_rru_respin1,bench_four_pass_cycles,103
gelada_rru_respin1,bench_longest_accept_gap,7
gelada_rru_respin1,bench_requests_per_kcycle,974
gelada_rru_respin1,bench_traffic_end_ns,5419
gelada_rru_respin1,bench_traffic_start_ns,3081
gelada_rru_respin1,cell_area_um2,11859.4
gelada_rru_respin1,core_area_um2,61733.3
gelada_rru_respin1,die_area_um2,63389.3
gelada_rru_respin1,excepted_endpoints,896
gelada_rru_respin1,exceptions,10
gelada_rru_respin1,hold_slack_ns,0.004038
gelada_rru_respin1,max_delays_ns,0.74
gelada_rru_respin1,period_ns,0.74
gelada_rru_respin1,power_mw,225.986
gelada_rru_respin1,setup_slack_ns,0.060308
gelada_rru_respin1,synth_cells,56086
gelada_rru_respin1,timed_endpoints,84224
gelada_rru_respin1,wire_length_um,830242
gelada_rru_respin1_1450,bench_direct_hit_cycles,28
gelada_rru_respin1_1450,bench_four_pass_cycles,103
gelada_rru_respin1_1450,bench_longest_accept_gap,7
gelada_rru_respin1_1450,bench_requests_per_kcycle,974
gelada_rru_respin1_1450,bench_traffic_end_ns,5193
gelada_rru_respin1_1450,bench_traffic_start_ns,3013
gelada_rru_respin1_1450,cell_area_um2,11859.4
gelada_rru_respin1_1450,core_area_um2,61733.3
gelada_rru_respin1_1450,die_area_um2,63389.3
gelada_rru_respin1_1450,excepted_endpoints,896
gelada_rru_respin1_1450,exceptions,10
gelada_rru_respin1_1450,hold_slack_ns,0.004038
gelada_rru_respin1_1450,max_delays_ns,0.689
gelada_rru_respin1_1450,period_ns,0.689
gelada_rru_respin1_1450,power_mw,242.324
gelada_rru_respin1_1450,setup_slack_ns,0.009308
gelada_rru_respin1_1450,synth_cells,56086
gelada_rru_respin1_1450,timed_endpoints,84224
gelada_rru_respin1_1450,wire_length_um,830242
gelada_rru_respin_1450,bench_direct_hit_cycles,28
gelada_rru_respin_1450,bench_four_pass_cycles,103
gelada_rru_respin_1450,bench_longest_accept_gap,7
gelada_rru_respin_1450,bench_requests_per_kcycle,974
gelada_rru_respin_1450,bench_traffic_end_ns,5193
gelada_rru_respin_1450,bench_traffic_start_ns,3013
gelada_rru_respin_1450,cell_area_um2,11859.4
gelada_rru_respin_1450,core_area_um2,61733.3
gelada_rru_respin_1450,die_area_um2,63389.3
gelada_rru_respin_1450,excepted_endpoints,896
gelada_rru_respin_1450,exceptions,10
gelada_rru_respin_1450,hold_slack_ns,0.004089
gelada_rru_respin_1450,max_delays_ns,0.689
gelada_rru_respin_1450,period_ns,0.689
gelada_rru_respin_1450,power_mw,242.327
gelada_rru_respin_1450,setup_slack_ns,0.009341
gelada_rru_respin_1450,synth_cells,55718
gelada_rru_respin_1450,timed_endpoints,84228
gelada_rru_respin_1450,wire_length_um,830278
