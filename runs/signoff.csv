name,figure,value
athi_ll,bench_local_share_1to1,0.501
athi_ll,bench_local_share_3to1,0.75
athi_ll,bench_passthrough_ns,21.5
athi_ll,bench_port_flits_per_kcycle,729.7
athi_ll,bench_ring_port_flits_per_kcycle,779.3
athi_ll,bench_single_pool_flits_per_kcycle,796.7
athi_ll,bench_workload_end_ns,9203
athi_ll,bench_workload_start_ns,4003
athi_ll,cell_area_um2,9881.86
athi_ll,core_area_um2,135047
athi_ll,die_area_um2,135309
athi_ll,excepted_endpoints,1050
athi_ll,exceptions,15
athi_ll,hold_slack_ns,0.001048
athi_ll,max_delays_ns,0.8
athi_ll,period_ns,1
athi_ll,power_mw,400.738
athi_ll,setup_slack_ns,0.001183
athi_ll,synth_cells,47617
athi_ll,timed_endpoints,42174
athi_ll,wire_length_um,1.14528e+06
athi_port,bench_local_share_1to1,0.501
athi_port,bench_local_share_3to1,0.75
athi_port,bench_passthrough_ns,21.5
athi_port,bench_port_flits_per_kcycle,729.7
athi_port,bench_ring_port_flits_per_kcycle,779.3
athi_port,bench_single_pool_flits_per_kcycle,796.7
athi_port,bench_workload_end_ns,9203
athi_port,bench_workload_start_ns,4003
athi_port,cell_area_um2,4452.02
athi_port,core_area_um2,10112.7
athi_port,die_area_um2,10553.6
athi_port,excepted_endpoints,1288
athi_port,exceptions,17
athi_port,hold_slack_ns,0.005047
athi_port,max_delays_ns,1.3
athi_port,period_ns,1
athi_port,power_mw,38.2618
athi_port,setup_slack_ns,0.007128
athi_port,synth_cells,24217
athi_port,timed_endpoints,26171
athi_port,wire_length_um,149363
