name,figure,value
gelada_rru,bench_direct_hit_cycles,28
gelada_rru,bench_four_pass_cycles,103
gelada_rru,bench_requests_per_kcycle,974
gelada_rru,bench_traffic_end_ns,5419
gelada_rru,bench_traffic_start_ns,3081
gelada_rru,cell_area_um2,11671
gelada_rru,core_area_um2,61733.3
gelada_rru,die_area_um2,63389.3
gelada_rru,excepted_endpoints,896
gelada_rru,exceptions,10
gelada_rru,hold_slack_ns,0.004933
gelada_rru,max_delays_ns,0.74
gelada_rru,period_ns,0.74
gelada_rru,power_mw,224.169
gelada_rru,setup_slack_ns,0.070117
gelada_rru,synth_cells,56097
gelada_rru,timed_endpoints,84204
gelada_rru,wire_length_um,826847
gelada_rru_1450,bench_direct_hit_cycles,28
gelada_rru_1450,bench_four_pass_cycles,103
gelada_rru_1450,bench_requests_per_kcycle,974
gelada_rru_1450,bench_traffic_end_ns,5193
gelada_rru_1450,bench_traffic_start_ns,3013
gelada_rru_1450,cell_area_um2,11671
gelada_rru_1450,core_area_um2,61733.3
gelada_rru_1450,die_area_um2,63389.3
gelada_rru_1450,excepted_endpoints,896
gelada_rru_1450,exceptions,10
gelada_rru_1450,hold_slack_ns,0.004933
gelada_rru_1450,max_delays_ns,0.689
gelada_rru_1450,period_ns,0.689
gelada_rru_1450,power_mw,240.393
gelada_rru_1450,setup_slack_ns,0.019117
gelada_rru_1450,synth_cells,56097
gelada_rru_1450,timed_endpoints,84204
gelada_rru_1450,wire_length_um,826847
gelada_rru_respin,bench_direct_hit_cycles,28
gelada_rru_respin,bench_four_pass_cycles,103
gelada_rru_respin,bench_longest_accept_gap,7
gelada_rru_respin,bench_requests_per_kcycle,974
gelada_rru_respin,bench_traffic_end_ns,5419
gelada_rru_respin,bench_traffic_start_ns,3081
gelada_rru_respin,cell_area_um2,11671
gelada_rru_respin,core_area_um2,61733.3
gelada_rru_respin,die_area_um2,63389.3
gelada_rru_respin,excepted_endpoints,896
gelada_rru_respin,exceptions,10
gelada_rru_respin,hold_slack_ns,0.004933
gelada_rru_respin,max_delays_ns,0.74
gelada_rru_respin,period_ns,0.74
gelada_rru_respin,power_mw,224.196
gelada_rru_respin,setup_slack_ns,0.069009
gelada_rru_respin,synth_cells,55718
gelada_rru_respin,timed_endpoints,84228
gelada_rru_respin,wire_length_um,827138
gelada_rru_respin1,bench_direct_hit_cycles,28
gelada_rru_respin1,bench_four_pass_cycles,103
gelada_rru_respin1,bench_longest_accept_gap,7
gelada_rru_respin1,bench_requests_per_kcycle,974
gelada_rru_respin1,bench_traffic_end_ns,5419
gelada_rru_respin1,bench_traffic_start_ns,3081
gelada_rru_respin1,cell_area_um2,11671
gelada_rru_respin1,core_area_um2,61733.3
gelada_rru_respin1,die_area_um2,63389.3
gelada_rru_respin1,excepted_endpoints,896
gelada_rru_respin1,exceptions,10
gelada_rru_respin1,hold_slack_ns,0.004933
gelada_rru_respin1,max_delays_ns,0.74
gelada_rru_respin1,period_ns,0.74
gelada_rru_respin1,power_mw,224.193
gelada_rru_respin1,setup_slack_ns,0.069321
gelada_rru_respin1,synth_cells,56086
gelada_rru_respin1,timed_endpoints,84224
gelada_rru_respin1,wire_length_um,827102
gelada_rru_respin1_1450,bench_direct_hit_cycles,28
gelada_rru_respin1_1450,bench_four_pass_cycles,103
gelada_rru_respin1_1450,bench_longest_accept_gap,7
gelada_rru_respin1_1450,bench_requests_per_kcycle,974
gelada_rru_respin1_1450,bench_traffic_end_ns,5193
gelada_rru_respin1_1450,bench_traffic_start_ns,3013
gelada_rru_respin1_1450,cell_area_um2,11671
gelada_rru_respin1_1450,core_area_um2,61733.3
gelada_rru_respin1_1450,die_area_um2,63389.3
gelada_rru_respin1_1450,excepted_endpoints,896
gelada_rru_respin1_1450,exceptions,10
gelada_rru_respin1_1450,hold_slack_ns,0.004933
gelada_rru_respin1_1450,max_delays_ns,0.689
gelada_rru_respin1_1450,period_ns,0.689
gelada_rru_respin1_1450,power_mw,240.404
gelada_rru_respin1_1450,setup_slack_ns,0.018321
gelada_rru_respin1_1450,synth_cells,56086
gelada_rru_respin1_1450,timed_endpoints,84224
gelada_rru_respin1_1450,wire_length_um,827102
gelada_rru_respin_1450,bench_direct_hit_cycles,28
gelada_rru_respin_1450,bench_four_pass_cycles,103
gelada_rru_respin_1450,bench_longest_accept_gap,7
gelada_rru_respin_1450,bench_requests_per_kcycle,974
gelada_rru_respin_1450,bench_traffic_end_ns,5193
gelada_rru_respin_1450,bench_traffic_start_ns,3013
gelada_rru_respin_1450,cell_area_um2,11671
gelada_rru_respin_1450,core_area_um2,61733.3
gelada_rru_respin_1450,die_area_um2,63389.3
gelada_rru_respin_1450,excepted_endpoints,896
gelada_rru_respin_1450,exceptions,10
gelada_rru_respin_1450,hold_slack_ns,0.004933
gelada_rru_respin_1450,max_delays_ns,0.689
gelada_rru_respin_1450,period_ns,0.689
gelada_rru_respin_1450,power_mw,240.406
gelada_rru_respin_1450,setup_slack_ns,0.018009
gelada_rru_respin_1450,synth_cells,55718
gelada_rru_respin_1450,timed_endpoints,84228
gelada_rru_respin_1450,wire_length_um,827138
