name,figure,value
bfs_bank,cell_area_um2,1990.08
bfs_bank,core_area_um2,6763.47
bfs_bank,die_area_um2,7130.66
bfs_bank,excepted_endpoints,0
bfs_bank,exceptions,2
bfs_bank,hold_slack_ns,0.009429
bfs_bank,period_ns,0.943
bfs_bank,power_mw,48.1461
bfs_bank,setup_slack_ns,0.112631
bfs_bank,synth_cells,9181
bfs_bank,timed_endpoints,13280
bfs_bank,wire_length_um,101612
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
bfs_tile_eco1,bench_checks_per_unvisited,8.27
bfs_tile_eco1,bench_cycles,126755
bfs_tile_eco1,bench_edge_map_checks_per_unvisited,8.26
bfs_tile_eco1,bench_edge_map_map_beats,2188
bfs_tile_eco1,bench_edge_map_messages_out,1
bfs_tile_eco1,bench_edge_map_probes_per_cycle,5.81
bfs_tile_eco1,bench_edge_map_search_cycles,126202
bfs_tile_eco1,bench_edge_off_checks_per_unvisited,8.21
bfs_tile_eco1,bench_edge_off_map_beats,0
bfs_tile_eco1,bench_edge_off_messages_out,1
bfs_tile_eco1,bench_edge_off_probes_per_cycle,3.63
bfs_tile_eco1,bench_edge_off_search_cycles,200862
bfs_tile_eco1,bench_map_remote_checks_per_unvisited,5.27
bfs_tile_eco1,bench_map_remote_map_beats,1844
bfs_tile_eco1,bench_map_remote_messages_out,233016
bfs_tile_eco1,bench_map_remote_probes_per_cycle,2.39
bfs_tile_eco1,bench_map_remote_search_cycles,273938
bfs_tile_eco1,bench_probes_per_cycle,5.96
bfs_tile_eco1,bench_remote_checks_per_unvisited,5.31
bfs_tile_eco1,bench_remote_messages_in,233016
bfs_tile_eco1,bench_remote_messages_out,233016
bfs_tile_eco1,bench_remote_probes_per_cycle,2.41
bfs_tile_eco1,bench_remote_search_cycles,272868
bfs_tile_eco1,bench_remote_share,0.1
bfs_tile_eco1,bench_search_cycles,123042
bfs_tile_eco1,bench_share1_map_checks_per_unvisited,7.76
bfs_tile_eco1,bench_share1_map_map_beats,2014
bfs_tile_eco1,bench_share1_map_messages_out,21183
bfs_tile_eco1,bench_share1_map_probes_per_cycle,4.28
bfs_tile_eco1,bench_share1_map_search_cycles,130814
bfs_tile_eco1,cell_area_um2,16425.3
bfs_tile_eco1,core_area_um2,28833.4
bfs_tile_eco1,die_area_um2,87868.2
bfs_tile_eco1,excepted_endpoints,0
bfs_tile_eco1,exceptions,2
bfs_tile_eco1,hold_slack_ns,0.008713
bfs_tile_eco1,period_ns,0.943
bfs_tile_eco1,power_mw,431.053
bfs_tile_eco1,setup_slack_ns,0.015901
bfs_tile_eco1,synth_cells,70812
bfs_tile_eco1,timed_endpoints,104622
bfs_tile_eco1,wire_length_um,1.18045e+06
