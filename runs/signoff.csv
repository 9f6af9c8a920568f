name,figure,value
gelada_rru,bench_direct_hit_cycles,28
gelada_rru,bench_four_pass_cycles,103
gelada_rru,bench_requests_per_kcycle,974
gelada_rru,bench_traffic_end_ns,5419
gelada_rru,bench_traffic_start_ns,3081
gelada_rru,cell_area_um2,12095.3
gelada_rru,core_area_um2,61733.3
gelada_rru,die_area_um2,63389.3
gelada_rru,excepted_endpoints,896
gelada_rru,exceptions,10
gelada_rru,hold_slack_ns,0.006337
gelada_rru,max_delays_ns,0.74
gelada_rru,period_ns,0.74
gelada_rru,power_mw,228.235
gelada_rru,setup_slack_ns,0.013623
gelada_rru,synth_cells,55943
gelada_rru,timed_endpoints,84518
gelada_rru,wire_length_um,821233
gelada_rru_respin,bench_direct_hit_cycles,28
gelada_rru_respin,bench_four_pass_cycles,103
gelada_rru_respin,bench_longest_accept_gap,7
gelada_rru_respin,bench_requests_per_kcycle,974
gelada_rru_respin,bench_traffic_end_ns,5419
gelada_rru_respin,bench_traffic_start_ns,3081
gelada_rru_respin,cell_area_um2,12095.3
gelada_rru_respin,core_area_um2,61733.3
gelada_rru_respin,die_area_um2,63389.3
gelada_rru_respin,excepted_endpoints,896
gelada_rru_respin,exceptions,10
gelada_rru_respin,hold_slack_ns,0.006335
gelada_rru_respin,max_delays_ns,0.74
gelada_rru_respin,period_ns,0.74
gelada_rru_respin,power_mw,228.261
gelada_rru_respin,setup_slack_ns,0.014121
gelada_rru_respin,synth_cells,55637
gelada_rru_respin,timed_endpoints,84542
gelada_rru_respin,wire_length_um,821543
