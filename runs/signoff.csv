name,figure,value
gelada_rru,bench_direct_hit_cycles,28
gelada_rru,bench_four_pass_cycles,103
gelada_rru,bench_requests_per_kcycle,974
gelada_rru,bench_traffic_end_ns,5419
gelada_rru,bench_traffic_start_ns,3081
gelada_rru,cell_area_um2,12926
gelada_rru,core_area_um2,61733.3
gelada_rru,die_area_um2,63389.3
gelada_rru,excepted_endpoints,896
gelada_rru,exceptions,10
gelada_rru,hold_slack_ns,0.011007
gelada_rru,max_delays_ns,0.74
gelada_rru,period_ns,0.74
gelada_rru,power_mw,228.544
gelada_rru,setup_slack_ns,-0.001006
gelada_rru,synth_cells,55341
gelada_rru,timed_endpoints,84672
gelada_rru,wire_length_um,911909
