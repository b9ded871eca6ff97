# CORNERS
define_corners SS FF
read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
foreach lib $::env(FLOW_LIBS) {
    read_liberty -corner SS $lib
    read_liberty -corner FF [string map {_SS_ _FF_ _SS.lib _FF.lib} $lib]
}
set_dont_use $::env(FLOW_DONT_USE)
read_db $::env(FLOW_IN)
source flow/tile/settings.tcl

# CONSTRAINTS
# As after the tree, with scan_en free so that shift paths keep their hold
# repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [all_inputs -no_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set out $::env(FLOW_OUT)
set design $::env(FLOW_DESIGN)

# CLOCK NETS FIRST
# With clock_route_stretch (settings), each clock net may take at most that
# many times the half-perimeter of its pins, plus clock_route_slack, so that
# the global router lays the clock nets first and they give way last, rather
# than detour round a page buffer in the rounds that clear congestion.
if {$clock_route_stretch ne ""} {
    source $::env(FLOW_HOOKS)/clock_routes.tcl
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set bounded 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {[llength $xs] < 2} {
            continue
        }
        set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                               + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
        bound_route_length [$net getName] [format %.1f [expr {$clock_route_stretch * $span + $clock_route_slack}]]
        incr bounded
    }
    puts "route: $bounded clock nets held to $clock_route_stretch times their span plus $clock_route_slack um"
}

# GLOBAL ROUTE
# Signals and clocks stay on M2 to M7. M8 and M9 hold the supply mesh, and
# M1 the rails and cell pins. Overflow is reported, not fatal: the detailed
# router works it out or leaves markers.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "global route:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# NO REPAIR ON GLOBAL ROUTES
# Repair here buffered the detours of the congested routes with some
# 22,000 cells, which filled the spine's rows past what the router can
# reach (572,948 markers after its first pass). Slew, load and hold are
# left as the tree stage repaired them.
foreach corner {SS FF} {
    report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
        > $out/setup_global_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
        > $out/hold_global_$corner.rpt
}

# ANTENNAS
if {[check_antennas] > 0} {
    repair_antennas -jumper_only
}

# DETAILED ROUTE
# A call ends once its count stops falling, and the next one goes on from
# its wires. Calls repeat while each removes a fifth of what is left.
proc route_markers {file} {
    set count 0
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $channel
    return $count
}

set route_calls 4
detailed_route -output_drc $out/drc.rpt -verbose 1
set markers [route_markers $out/drc.rpt]
puts "route: call 1 leaves $markers markers"
for {set call 2} {$call <= $route_calls && $markers > 0} {incr call} {
    detailed_route -output_drc $out/drc.rpt -verbose 1
    set left [route_markers $out/drc.rpt]
    puts "route: call $call leaves $left markers"
    set gained [expr {$markers - $left}]
    set markers $left
    if {5 * $gained < $markers + $gained} {
        break
    }
}

# FILL
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
check_antennas -report_file $out/antenna.rpt

write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v

# ROUTED TIMING
# Extraction refuses a layout with shorts (RCX-0577). The reports then
# stand on the global routes, and no SPEF is written.
if {[catch {extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules} message]} {
    puts "route: no extraction: $message"
    estimate_parasitics -global_routing
} else {
    write_spef $out/$design.spef
    read_spef $out/$design.spef
}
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
