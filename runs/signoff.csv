name,figure,value
bfs_bank,cell_area_um2,1943.15
bfs_bank,core_area_um2,6763.47
bfs_bank,die_area_um2,7130.66
bfs_bank,excepted_endpoints,0
bfs_bank,exceptions,2
bfs_bank,hold_slack_ns,0.006217
bfs_bank,period_ns,0.943
bfs_bank,power_mw,48.0308
bfs_bank,setup_slack_ns,0.105087
bfs_bank,synth_cells,9181
bfs_bank,timed_endpoints,13280
bfs_bank,wire_length_um,100572
