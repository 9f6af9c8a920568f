name,figure,value
gelada_rru,bench_direct_hit_cycles,28
gelada_rru,bench_four_pass_cycles,103
gelada_rru,bench_requests_per_kcycle,974
gelada_rru,bench_traffic_end_ns,6985
gelada_rru,bench_traffic_start_ns,4647
gelada_rru,cell_area_um2,11633.6
gelada_rru,core_area_um2,61733.3
gelada_rru,die_area_um2,63389.3
gelada_rru,excepted_endpoints,21031
gelada_rru,exceptions,9
gelada_rru,hold_slack_ns,0.004924
gelada_rru,max_delays_ns,0.74
gelada_rru,period_ns,0.74
gelada_rru,power_mw,222.986
gelada_rru,setup_slack_ns,0.070643
gelada_rru,synth_cells,55787
gelada_rru,timed_endpoints,104347
gelada_rru,wire_length_um,820221
gelada_rru_1450,bench_direct_hit_cycles,28
gelada_rru_1450,bench_four_pass_cycles,103
gelada_rru_1450,bench_requests_per_kcycle,974
gelada_rru_1450,bench_traffic_end_ns,6723
gelada_rru_1450,bench_traffic_start_ns,4543
gelada_rru_1450,cell_area_um2,11633.6
gelada_rru_1450,core_area_um2,61733.3
gelada_rru_1450,die_area_um2,63389.3
gelada_rru_1450,excepted_endpoints,21031
gelada_rru_1450,exceptions,9
gelada_rru_1450,hold_slack_ns,0.004924
gelada_rru_1450,max_delays_ns,0.689
gelada_rru_1450,period_ns,0.689
gelada_rru_1450,power_mw,239.144
gelada_rru_1450,setup_slack_ns,0.019643
gelada_rru_1450,synth_cells,55787
gelada_rru_1450,timed_endpoints,104347
gelada_rru_1450,wire_length_um,820221
gelada_rru_respin,bench_direct_hit_cycles,28
gelada_rru_respin,bench_four_pass_cycles,103
gelada_rru_respin,bench_longest_accept_gap,7
gelada_rru_respin,bench_requests_per_kcycle,974
gelada_rru_respin,bench_traffic_end_ns,6984
gelada_rru_respin,bench_traffic_start_ns,4647
gelada_rru_respin,cell_area_um2,11633.6
gelada_rru_respin,core_area_um2,61733.3
gelada_rru_respin,die_area_um2,63389.3
gelada_rru_respin,excepted_endpoints,21031
gelada_rru_respin,exceptions,9
gelada_rru_respin,hold_slack_ns,0.004924
gelada_rru_respin,max_delays_ns,0.74
gelada_rru_respin,period_ns,0.74
gelada_rru_respin,power_mw,223.003
gelada_rru_respin,setup_slack_ns,0.070286
gelada_rru_respin,synth_cells,56175
gelada_rru_respin,timed_endpoints,104371
gelada_rru_respin,wire_length_um,820635
gelada_rru_respin1,bench_direct_hit_cycles,28
gelada_rru_respin1,bench_four_pass_cycles,103
gelada_rru_respin1,bench_longest_accept_gap,7
gelada_rru_respin1,bench_requests_per_kcycle,974
gelada_rru_respin1,bench_traffic_end_ns,6984
gelada_rru_respin1,bench_traffic_start_ns,4647
gelada_rru_respin1,cell_area_um2,11633.6
gelada_rru_respin1,core_area_um2,61733.3
gelada_rru_respin1,die_area_um2,63389.3
gelada_rru_respin1,excepted_endpoints,21031
gelada_rru_respin1,exceptions,9
gelada_rru_respin1,hold_slack_ns,0.004924
gelada_rru_respin1,max_delays_ns,0.74
gelada_rru_respin1,period_ns,0.74
gelada_rru_respin1,power_mw,223.001
gelada_rru_respin1,setup_slack_ns,0.070112
gelada_rru_respin1,synth_cells,55999
gelada_rru_respin1,timed_endpoints,104367
gelada_rru_respin1,wire_length_um,820592
gelada_rru_respin1_1450,bench_direct_hit_cycles,28
gelada_rru_respin1_1450,bench_four_pass_cycles,103
gelada_rru_respin1_1450,bench_longest_accept_gap,7
gelada_rru_respin1_1450,bench_requests_per_kcycle,974
gelada_rru_respin1_1450,bench_traffic_end_ns,6722
gelada_rru_respin1_1450,bench_traffic_start_ns,4543
gelada_rru_respin1_1450,cell_area_um2,11633.6
gelada_rru_respin1_1450,core_area_um2,61733.3
gelada_rru_respin1_1450,die_area_um2,63389.3
gelada_rru_respin1_1450,excepted_endpoints,21031
gelada_rru_respin1_1450,exceptions,9
gelada_rru_respin1_1450,hold_slack_ns,0.004924
gelada_rru_respin1_1450,max_delays_ns,0.689
gelada_rru_respin1_1450,period_ns,0.689
gelada_rru_respin1_1450,power_mw,239.181
gelada_rru_respin1_1450,setup_slack_ns,0.019112
gelada_rru_respin1_1450,synth_cells,55999
gelada_rru_respin1_1450,timed_endpoints,104367
gelada_rru_respin1_1450,wire_length_um,820592
gelada_rru_respin_1450,bench_direct_hit_cycles,28
gelada_rru_respin_1450,bench_four_pass_cycles,103
gelada_rru_respin_1450,bench_longest_accept_gap,7
gelada_rru_respin_1450,bench_requests_per_kcycle,974
gelada_rru_respin_1450,bench_traffic_end_ns,6722
gelada_rru_respin_1450,bench_traffic_start_ns,4543
gelada_rru_respin_1450,cell_area_um2,11633.6
gelada_rru_respin_1450,core_area_um2,61733.3
gelada_rru_respin_1450,die_area_um2,63389.3
gelada_rru_respin_1450,excepted_endpoints,21031
gelada_rru_respin_1450,exceptions,9
gelada_rru_respin_1450,hold_slack_ns,0.004924
gelada_rru_respin_1450,max_delays_ns,0.689
gelada_rru_respin_1450,period_ns,0.689
gelada_rru_respin_1450,power_mw,239.183
gelada_rru_respin_1450,setup_slack_ns,0.019286
gelada_rru_respin_1450,synth_cells,56175
gelada_rru_respin_1450,timed_endpoints,104371
gelada_rru_respin_1450,wire_length_um,820635
