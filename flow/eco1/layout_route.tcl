source flow/eco1/layout_open.tcl

set frozen [frozen_cells]
set frozen_wiring [frozen_nets]

# REPAIR ON PLACEMENT
# Slew, load and fanout of the new and changed nets, such as the map's
# selects with a thousand loads, then setup and hold, are repaired on
# placement wires before routing, as the frozen tree stage did. After the
# route only sizing was left to the repair, which took the worst setup
# slack from -1165 to -602 ps, where buffering here reached -112 ps. Frozen
# cells are held and locked, so that only new cells are sized, and the new
# buffers go to free sites of the ECO rows.
eco_constraints
estimate_parasitics -placement
puts [format "route: placed setup SS worst %.1f ps, hold FF worst %.1f ps" \
          [worst_slack -max -corner SS] [worst_slack -min -corner FF]]
lock_frozen $frozen
hold_frozen $frozen 1
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $placed_hold_margin
hold_frozen $frozen 0
detailed_placement
release_frozen $frozen
estimate_parasitics -placement
puts [format "route: repaired setup SS worst %.1f ps, hold FF worst %.1f ps" \
          [worst_slack -max -corner SS] [worst_slack -min -corner FF]]

# TOUCHED NETS
# New nets and nets whose pins changed lose their wires. No frozen cell has
# moved, so no other net needs routing again.
set touched {}
set new_nets 0
foreach net [$block getNets] {
    if {![signal_net $net]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $frozen_wiring $name]} {
        lappend touched $net
        incr new_nets
    } elseif {[dict get $frozen_wiring $name] ne [net_pins $net]} {
        lappend touched $net
    }
}
puts "route: [llength $touched] nets to route, $new_nets of them new"

# GLOBAL ROUTE
global_route -start_incremental -allow_congestion
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion.rpt

# DETAILED ROUTE
# The incremental route gets a few iterations. The ECO rows take much of
# the spine, and the touched nets run through frozen wiring that leaves
# them few tracks: on the remote map's first netlist it still had 113,736
# markers after 12 minutes, where a route of all nets from the placement
# ended clean in 10. Where it leaves more than incremental_markers, every
# signal wire is destroyed and the tile routed again, as the frozen route
# did.
route_once -droute_end_iter $incremental_iterations
set markers [route_markers $out/drc.rpt]
puts "route: the incremental route leaves $markers markers after $incremental_iterations iterations"
set markers_incremental $markers
if {$markers > 0 && $markers <= $incremental_markers} {
    set markers [route_calls]
}

# FULL ROUTE
if {$markers > $incremental_markers} {
    puts "route: all signal nets routed again"
    foreach net [$block getNets] {
        if {[signal_net $net] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -allow_congestion -congestion_report_file $out/congestion.rpt
    set markers [route_calls]
}
puts "route: $markers markers left"
set channel [open $out/routed.txt w]
puts $channel "touched [llength $touched]"
puts $channel "all [expr {$markers_incremental > $incremental_markers ? [llength [lsearch -all -inline -not -exact [lmap net [$block getNets] {signal_net $net}] 0]] : [llength $touched]}]"
close $channel

write_new_cells $frozen route
save_stage route
