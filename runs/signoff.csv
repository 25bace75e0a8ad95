name,figure,value
rbe_port,bench_bi_live_mean_port0,32
rbe_port,bench_bi_live_mean_port1,32
rbe_port,bench_bi_live_mean_port2,32
rbe_port,bench_bi_live_mean_port3,32
rbe_port,bench_bi_live_mean_port4,32
rbe_port,bench_bi_live_mean_port5,32
rbe_port,bench_bi_live_mean_port6,32
rbe_port,bench_bi_live_mean_port7,32
rbe_port,bench_bi_live_min_port0,32
rbe_port,bench_bi_live_min_port1,32
rbe_port,bench_bi_live_min_port2,32
rbe_port,bench_bi_live_min_port3,32
rbe_port,bench_bi_live_min_port4,32
rbe_port,bench_bi_live_min_port5,32
rbe_port,bench_bi_live_min_port6,32
rbe_port,bench_bi_live_min_port7,32
rbe_port,bench_birsps_per_port_cycle,1
rbe_port,bench_request_latency_cycles,6
rbe_port,bench_requests_per_port_cycle,1
rbe_port,bench_responses_per_port_cycle,1
rbe_port,bench_virus_window_end_ns,23328.3
rbe_port,bench_virus_window_start_ns,22005
rbe_port,cell_area_um2,5561.89
rbe_port,core_area_um2,15726.6
rbe_port,die_area_um2,16003
rbe_port,excepted_endpoints,361
rbe_port,exceptions,11
rbe_port,hold_slack_ns,0.002535
rbe_port,max_delays_ns,0.909
rbe_port,period_ns,0.909
rbe_port,power_mw,17.5755
rbe_port,setup_slack_ns,0.005088
rbe_port,synth_cells,30398
rbe_port,timed_endpoints,36441
rbe_port,wire_length_um,250537
rbe_top,bench_bi_live_mean_port0,32
rbe_top,bench_bi_live_mean_port1,32
rbe_top,bench_bi_live_mean_port2,32
rbe_top,bench_bi_live_mean_port3,32
rbe_top,bench_bi_live_mean_port4,32
rbe_top,bench_bi_live_mean_port5,32
rbe_top,bench_bi_live_mean_port6,32
rbe_top,bench_bi_live_mean_port7,32
rbe_top,bench_bi_live_min_port0,32
rbe_top,bench_bi_live_min_port1,32
rbe_top,bench_bi_live_min_port2,32
rbe_top,bench_bi_live_min_port3,32
rbe_top,bench_bi_live_min_port4,32
rbe_top,bench_bi_live_min_port5,32
rbe_top,bench_bi_live_min_port6,32
rbe_top,bench_bi_live_min_port7,32
rbe_top,bench_birsps_per_port_cycle,1
rbe_top,bench_request_latency_cycles,6
rbe_top,bench_requests_per_port_cycle,1
rbe_top,bench_responses_per_port_cycle,1
rbe_top,bench_virus_window_end_ns,23328.3
rbe_top,bench_virus_window_start_ns,22005
rbe_top,cell_area_um2,6445.41
rbe_top,core_area_um2,174124
rbe_top,die_area_um2,175343
rbe_top,excepted_endpoints,546
rbe_top,exceptions,13
rbe_top,hold_slack_ns,0.003258
rbe_top,max_delays_ns,0.909
rbe_top,period_ns,0.909
rbe_top,power_mw,162.287
rbe_top,setup_slack_ns,0.007352
rbe_top,synth_cells,25923
rbe_top,timed_endpoints,49909
rbe_top,wire_length_um,531983
