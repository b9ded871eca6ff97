# CORNERS
# Setup is repaired at the slow corner and hold at the fast one, in one
# session, so the libraries are read by corner here and not by flow/open.tcl.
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
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/bank/settings.tcl

set block [ord::get_db_block]
set out $::env(FLOW_OUT)
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK TREE SETTINGS
set clock_buffer BUFx12f_ASAP7_75t_L
set clock_wire_layer M5
set max_skew 20                     ;# ps, within the port skew that sign-off allows
set max_clock_slew 40               ;# ps in the builder's estimate; at 45 one routed leaf input reached 60.4 ps at SS (run release-1.1)
set_wire_rc -clock -layer $clock_wire_layer

# PORT BUFFERS
# Sign-off wants a buffer between each switching input and its logic. The
# scan enable already drives its own buffer tree.
buffer_ports -inputs
detailed_placement

# CLOCK TREE
# The SRAM clock pins stay on the clock, and the tree builder hangs them on
# leaves of the register tree, not on a tree of their own, which would clock
# them well before the registers (checked below).
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
    -max_skew $max_skew -max_slew $max_clock_slew

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Shift paths get hold repair only while scan_en is free, so its case
# analysis is lifted for the repairs. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

# The tester drives the inputs in shift mode with no minimum delay, under the
# functional mode's 40 ps, so hold at the inputs is repaired against that.
set_input_delay {*}[at_mean_arrival clk] -min 0 [all_inputs -no_clocks]
estimate_parasitics -placement

# SRAM CLOCKS
# Each SRAM clock pin must arrive within sram_clock_window of the mean
# arrival at the registers, at the slow corner.
set sram_clock_window 30
set register_mean [mean_clock_arrival clk SS]
foreach pin [get_pins -hierarchical *u_macro/*clk] {
    with_output_to_variable text {report_arrival -scene SS -digits 1 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text match early late]} {
        error "cts: no clock arrives at [get_full_name $pin]"
    }
    set offset [expr {($early + $late) / 2 - $register_mean}]
    puts [format "cts: %s arrives %.1f ps from the registers' mean of %.1f ps" [get_full_name $pin] $offset $register_mean]
    if {abs($offset) > $sram_clock_window} {
        error "cts: [get_full_name $pin] is clocked apart from the registers"
    }
}

report_clock_skew -digits 1 > $out/skew.rpt
report_clock_latency -digits 1 > $out/latency.rpt
puts "clock tree:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# TIMING REPAIR
# Hold is padded to 10 ps: flat timing of the tile takes back up to 6 ps
# inside a bank, and the specification's closure keeps 5 ps on every
# endpoint at FF.
set setup_margin 10
set hold_margin 10
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
foreach corner {SS FF} {
    report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
        > $out/setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
        > $out/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_clock_skew -digits 1 >> $out/skew.rpt
puts "repaired:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

write_db $out/$::env(FLOW_DESIGN).odb
write_def $out/$::env(FLOW_DESIGN).def
write_verilog $out/$::env(FLOW_DESIGN).v
