source flow/open.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl

# PLACEMENT
# Timing-driven, from the places of the first pass, with the chains and the
# scan enable tree in.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -incremental -density $place_density

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(FLOW_OUT)/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(FLOW_OUT)/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_OUT)/electrical.rpt
check_setup -verbose > $::env(FLOW_OUT)/check_setup.rpt
puts "global placement:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

# LEGALIZATION
# The cells go onto the rows, so that the saved layout is legal and no
# repair buffer stays in a keep-out.
detailed_placement
check_placement
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(FLOW_OUT)/setup_legal.rpt
puts "legalized:"
report_worst_slack -max -digits 1
report_tns -digits 1

# CONGESTION
global_route -allow_congestion -verbose -congestion_report_file $::env(FLOW_OUT)/congestion.rpt

save_stage global_place
