name,figure,value
vanth_stb,bench_cycles,5067
vanth_stb,bench_forward_latency,5
vanth_stb,bench_lines_per_kcycle,250
vanth_stb,bench_loads_per_kcycle,2000
vanth_stb,bench_stores_per_kcycle,1000
vanth_stb,bench_tag_lines_per_kcycle,250
vanth_stb,bench_window_end_ns,5032
vanth_stb,bench_window_start_ns,1032
vanth_stb,cell_area_um2,8782.58
vanth_stb,core_area_um2,21600.2
vanth_stb,die_area_um2,22900.3
vanth_stb,excepted_endpoints,16
vanth_stb,exceptions,12
vanth_stb,hold_slack_ns,0.010392
vanth_stb,max_delays_ns,13
vanth_stb,period_ns,1
vanth_stb,power_mw,47.7025
vanth_stb,setup_slack_ns,0.047269
vanth_stb,synth_cells,51291
vanth_stb,timed_endpoints,48454
vanth_stb,wire_length_um,520381
vanth_stb_no_cap_forward,bench_cycles,5067
vanth_stb_no_cap_forward,bench_forward_latency,5
vanth_stb_no_cap_forward,bench_lines_per_kcycle,250
vanth_stb_no_cap_forward,bench_loads_per_kcycle,2000
vanth_stb_no_cap_forward,bench_stores_per_kcycle,1000
vanth_stb_no_cap_forward,bench_tag_lines_per_kcycle,250
vanth_stb_no_cap_forward,bench_window_end_ns,5591
vanth_stb_no_cap_forward,bench_window_start_ns,1147
vanth_stb_no_cap_forward,cell_area_um2,8864.93
vanth_stb_no_cap_forward,core_area_um2,21600.2
vanth_stb_no_cap_forward,die_area_um2,22900.3
vanth_stb_no_cap_forward,excepted_endpoints,16
vanth_stb_no_cap_forward,exceptions,12
vanth_stb_no_cap_forward,hold_slack_ns,0.006566
vanth_stb_no_cap_forward,max_delays_ns,13.333
vanth_stb_no_cap_forward,period_ns,1.111
vanth_stb_no_cap_forward,power_mw,71.4062
vanth_stb_no_cap_forward,setup_slack_ns,0.094132
vanth_stb_no_cap_forward,synth_cells,51768
vanth_stb_no_cap_forward,timed_endpoints,48438
vanth_stb_no_cap_forward,wire_length_um,517825
