name,figure,value
giglio_pfc,bench_cycles,6401
giglio_pfc,bench_hit_rate,0
giglio_pfc,bench_latency_cycles,14.4
giglio_pfc,bench_link_gbytes_per_s,66
giglio_pfc,bench_port_groups_per_cycle,3.985
giglio_pfc,bench_return_gbytes_per_s,68.23
giglio_pfc,bench_window_end_ns,6383.6
giglio_pfc,bench_window_start_ns,1736.7
giglio_pfc,cell_area_um2,11838.4
giglio_pfc,core_area_um2,89257.8
giglio_pfc,die_area_um2,91151.3
giglio_pfc,excepted_endpoints,2080
giglio_pfc,exceptions,19
giglio_pfc,hold_slack_ns,-0.054603
giglio_pfc,max_delays_ns,12.814
giglio_pfc,multicycles,-1
giglio_pfc,period_ns,0.938
giglio_pfc,power_mw,211.371
giglio_pfc,setup_slack_ns,-0.12871
giglio_pfc,synth_cells,51120
giglio_pfc,timed_endpoints,66462
giglio_pfc,wire_length_um,595333
pfc_channel,bench_cycles,6401
pfc_channel,bench_hit_rate,0
pfc_channel,bench_latency_cycles,14.4
pfc_channel,bench_link_gbytes_per_s,66
pfc_channel,bench_port_groups_per_cycle,3.985
pfc_channel,bench_return_gbytes_per_s,68.23
pfc_channel,bench_window_end_ns,6383.6
pfc_channel,bench_window_start_ns,1736.7
pfc_channel,cell_area_um2,4323.47
pfc_channel,core_area_um2,11078
pfc_channel,die_area_um2,11608.9
pfc_channel,excepted_endpoints,249
pfc_channel,exceptions,19
pfc_channel,hold_slack_ns,0.000349
pfc_channel,max_delays_ns,10.938
pfc_channel,multicycles,-1
pfc_channel,period_ns,0.938
pfc_channel,power_mw,41.8261
pfc_channel,setup_slack_ns,-0.002617
pfc_channel,synth_cells,26085
pfc_channel,timed_endpoints,20773
pfc_channel,wire_length_um,210428
