# The final stage writes the layout, the DEF and the netlist. With
# FLOW_CORNER set it writes that corner's timing view instead, in a session
# that holds that corner's libraries alone, and the abstract at SS.
set ::flow_sdc_later 1
source flow/open.tcl

if {![info exists ::env(FLOW_CORNER)]} {
    save_stage final
} else {
    # VIEWS
    # The SDC has no driving cells, which the model would count into every arc.
    set corner $::env(FLOW_CORNER)
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(FLOW_OUT)/bfs_bank_$corner.spef
    read_spef $::env(FLOW_OUT)/bfs_bank_$corner.spef
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    write_timing_model -library_name bfs_bank_$corner $::env(FLOW_OUT)/bfs_bank_$corner.lib
    if {$corner eq "SS"} {
        write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUT)/bfs_bank.lef
    }
}
