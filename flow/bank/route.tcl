# CORNERS
define_corners SS FF
read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
foreach lib $::env(FLOW_LIBS) {
    read_liberty -corner SS $lib
    read_liberty -corner FF [string map {_SS_ _FF_} $lib]
}
set_dont_use $::env(FLOW_DONT_USE)
read_db $::env(FLOW_IN)
source flow/bank/settings.tcl

# CONSTRAINTS
# As after the tree, with scan_en free so that shift paths keep their hold
# repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# The tester drives the inputs in shift mode with no minimum delay, under the
# functional mode's 40 ps, so hold at the inputs is repaired against that.
set_input_delay {*}[at_mean_arrival clk] -min 0 [all_inputs -no_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set out $::env(FLOW_OUT)
set setup_margin 5
set hold_margin 10             ;# as after the tree

# GLOBAL ROUTE
# Signals and clocks stay on M2 to M6, under the top's own layers. Overflow
# stops the stage.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "global route:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt
check_placement
estimate_parasitics -global_routing
foreach corner {SS FF} {
    report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
        > $out/setup_global_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
        > $out/hold_global_$corner.rpt
}
puts "global route repaired:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Detailed routing starts only from global routes that come near the clock.
set worst_allowed -30
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $worst_allowed} {
    error "route: setup misses by more than [expr {-$worst_allowed}] ps on global routes"
}

# ANTENNAS
if {[check_antennas] > 0} {
    repair_antennas -jumper_only
}

# DETAILED ROUTE
detailed_route -output_drc $out/drc.rpt -verbose 1

# FILL
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
check_antennas -report_file $out/antenna.rpt

write_db $out/$::env(FLOW_DESIGN).odb
write_def $out/$::env(FLOW_DESIGN).def
write_verilog $out/$::env(FLOW_DESIGN).v

# ROUTED TIMING
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/$::env(FLOW_DESIGN).spef
read_spef $out/$::env(FLOW_DESIGN).spef
foreach corner {SS FF} {
    report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
        > $out/setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
        > $out/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_clock_skew -digits 1 > $out/skew.rpt
puts "routed:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
