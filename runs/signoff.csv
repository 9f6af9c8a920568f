name,figure,value
gelada_rru,bench_direct_hit_cycles,28
gelada_rru,bench_four_pass_cycles,103
gelada_rru,bench_requests_per_kcycle,974
gelada_rru,bench_traffic_end_ns,5419
gelada_rru,bench_traffic_start_ns,3081
gelada_rru,cell_area_um2,11696.7
gelada_rru,core_area_um2,61733.3
gelada_rru,die_area_um2,63389.3
gelada_rru,excepted_endpoints,896
gelada_rru,exceptions,10
gelada_rru,hold_slack_ns,0.003298
gelada_rru,max_delays_ns,0.74
gelada_rru,period_ns,0.74
gelada_rru,power_mw,225.043
gelada_rru,setup_slack_ns,0.027719
gelada_rru,synth_cells,55943
gelada_rru,timed_endpoints,84222
gelada_rru,wire_length_um,828651
gelada_rru_respin,bench_direct_hit_cycles,28
gelada_rru_respin,bench_four_pass_cycles,103
gelada_rru_respin,bench_longest_accept_gap,7
gelada_rru_respin,bench_requests_per_kcycle,974
gelada_rru_respin,bench_traffic_end_ns,5419
gelada_rru_respin,bench_traffic_start_ns,3081
gelada_rru_respin,cell_area_um2,11696.7
gelada_rru_respin,core_area_um2,61733.3
gelada_rru_respin,die_area_um2,63389.3
gelada_rru_respin,excepted_endpoints,896
gelada_rru_respin,exceptions,10
gelada_rru_respin,hold_slack_ns,0.003298
gelada_rru_respin,max_delays_ns,0.74
gelada_rru_respin,period_ns,0.74
gelada_rru_respin,power_mw,225.069
gelada_rru_respin,setup_slack_ns,0.027743
gelada_rru_respin,synth_cells,55637
gelada_rru_respin,timed_endpoints,84246
gelada_rru_respin,wire_length_um,829020
gelada_rru_respin1,bench_direct_hit_cycles,28
gelada_rru_respin1,bench_four_pass_cycles,103
gelada_rru_respin1,bench_longest_accept_gap,7
gelada_rru_respin1,bench_requests_per_kcycle,974
gelada_rru_respin1,bench_traffic_end_ns,5419
gelada_rru_respin1,bench_traffic_start_ns,3081
gelada_rru_respin1,cell_area_um2,11696.7
gelada_rru_respin1,core_area_um2,61733.3
gelada_rru_respin1,die_area_um2,63389.3
gelada_rru_respin1,excepted_endpoints,896
gelada_rru_respin1,exceptions,10
gelada_rru_respin1,hold_slack_ns,0.003298
gelada_rru_respin1,max_delays_ns,0.74
gelada_rru_respin1,period_ns,0.74
gelada_rru_respin1,power_mw,225.067
gelada_rru_respin1,setup_slack_ns,0.027738
gelada_rru_respin1,synth_cells,55679
gelada_rru_respin1,timed_endpoints,84242
gelada_rru_respin1,wire_length_um,828970
