source flow/open.tcl

# VIEWS
# One corner's libraries are loaded in this session, so the model carries
# that corner's clock-to-output. The SDC has no driving cells, which the
# model would otherwise count into every arc.
estimate_parasitics -placement
write_timing_model -library_name bfs_bank_$::env(FLOW_CORNER) \
    $::env(FLOW_OUT)/bfs_bank_$::env(FLOW_CORNER).lib
if {$::env(FLOW_CORNER) eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUT)/bfs_bank.lef
}
