source flow/eco1/layout_open.tcl

# CELLS AND NETS
set channel [open $out/cells.txt w]
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    puts $channel "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
}
close $channel

set channel [open $out/nets.txt w]
set count 0
foreach net [$block getNets] {
    if {[signal_net $net]} {
        puts $channel "[$net getName] [net_pins $net]"
        incr count
    }
}
close $channel
puts "frozen: [llength [$block getInsts]] cells, $count signal nets"

# TIMING
# The frozen tile with the parasitics that its last extraction wrote.
eco_constraints
read_spef $::env(ECO_FROZEN_SPEF)
report_checks -corner SS -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out/setup_SS.rpt
report_checks -corner FF -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out/hold_FF.rpt
report_tns -digits 1
puts [format "frozen: setup SS worst %.1f ps, hold FF worst %.1f ps" \
          [worst_slack -max -corner SS] [worst_slack -min -corner FF]]
