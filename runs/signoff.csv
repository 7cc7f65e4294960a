name,figure,value
athi_port,bench_local_share_1to1,0.501
athi_port,bench_local_share_3to1,0.748
athi_port,bench_passthrough_ns,21.5
athi_port,bench_port_flits_per_kcycle,790
athi_port,bench_single_pool_flits_per_kcycle,796.7
athi_port,cell_area_um2,4394.27
athi_port,core_area_um2,10112.7
athi_port,die_area_um2,10553.6
athi_port,excepted_endpoints,4226
athi_port,exceptions,16
athi_port,hold_slack_ns,-0.001102
athi_port,max_delays_ns,1.3
athi_port,period_ns,1
athi_port,power_mw,39.1315
athi_port,setup_slack_ns,-0.008115
athi_port,synth_cells,24277
athi_port,timed_endpoints,26130
athi_port,wire_length_um,148419
