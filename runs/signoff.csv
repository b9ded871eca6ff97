name,figure,value
bfs_bank,cell_area_um2,2000.27
bfs_bank,core_area_um2,6763.47
bfs_bank,die_area_um2,7130.66
bfs_bank,excepted_endpoints,0
bfs_bank,exceptions,2
bfs_bank,hold_slack_ns,0.009448
bfs_bank,period_ns,0.943
bfs_bank,power_mw,48.0315
bfs_bank,setup_slack_ns,0.122755
bfs_bank,synth_cells,9181
bfs_bank,timed_endpoints,13280
bfs_bank,wire_length_um,101178
bfs_tile,bench_checks_per_unvisited,8.27
bfs_tile,bench_cycles,126755
bfs_tile,bench_probes_per_cycle,5.96
bfs_tile,bench_remote_checks_per_unvisited,5.31
bfs_tile,bench_remote_messages_in,233016
bfs_tile,bench_remote_messages_out,233016
bfs_tile,bench_remote_probes_per_cycle,2.41
bfs_tile,bench_remote_search_cycles,272868
bfs_tile,bench_remote_share,0.1
bfs_tile,bench_search_cycles,123042
bfs_tile,cell_area_um2,14673.9
bfs_tile,core_area_um2,28833.4
bfs_tile,die_area_um2,87868.2
bfs_tile,excepted_endpoints,0
bfs_tile,exceptions,2
bfs_tile,hold_slack_ns,0.010049
bfs_tile,period_ns,0.943
bfs_tile,power_mw,427.983
bfs_tile,setup_slack_ns,0.011796
bfs_tile,synth_cells,64079
bfs_tile,timed_endpoints,95654
bfs_tile,wire_length_um,1.00441e+06
