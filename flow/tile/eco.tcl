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
source $::env(FLOW_HOOKS)/eco.tcl

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
# Inputs are repaired against a minimum delay 8 ps under the budget's, so
# the delay is added at the port: flat timing across both levels takes the
# clock's mean arrival over the banks' registers too, and read the port
# paths up to 7 ps worse than this top-level view did (3.9 ps at FF from
# rst_n, against 11 ps here, on the layout of commit f53d5c9).
set port_hold_extra 8
set_input_delay {*}[at_mean_arrival clk] -min -$port_hold_extra [all_inputs -no_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set out $::env(FLOW_OUT)
set design $::env(FLOW_DESIGN)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# ROUTED TIMING
# The route stage's own extraction, since extracting here would drop the
# router's patches from the database that this stage writes. A route with
# shorts has none, and then no round opens: hold on wires that are not yet
# legal would only be padded again after the next route.
set spef [file rootname $::env(FLOW_IN)].spef
set extracted [file exists $spef]
if {$extracted} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}
puts "routed:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ECO ROUND
# Setup or hold under its margin on extracted wires opens a round. Setup
# keeps 5 ps, since the flow's extraction and sign-off's differ by a few ps.
# Hold keeps 11 ps here so that sign-off reads at least 5 ps at FF on every
# endpoint: scan shift paths from a flop's output straight into the next
# one's scan input came out of the route with 0.2 ps (run tile-signoff-7),
# since the tree stage had padded them against placement's wire estimates
# only, and at a margin of 8 ps here sign-off read 4.8 ps from the rout_ready
# port to the remote output's registers (run tile-signoff-8). Cells that stand
# are locked while the new and resized ones are legalized, and only nets
# whose pins changed or moved are routed again.
set setup_margin 5
set hold_margin 11
proc eco_round {repairs} {
    set before {}
    foreach inst [$::block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    remove_fillers
    global_route -start_incremental -allow_congestion
    uplevel #0 $repairs

    set changed {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
            lappend changed $inst
        }
    }

    set nets {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach net [dict values $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [llength $changed] cells new, resized or moved, [dict size $nets] nets routed again"
    global_route -end_incremental -allow_congestion -congestion_report_file $::out/congestion.rpt
    detailed_route -output_drc $::out/drc.rpt -verbose 1
    filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
    check_placement
    check_antennas -report_file $::out/antenna.rpt
}

proc dont_use {name} {
    foreach pattern $::env(FLOW_DONT_USE) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# The next stronger cell of an instance's function and threshold: the
# smallest of at least 1.5 times its area, else the largest above it.
proc stronger_cell {master} {
    if {![regexp {^(.+)x[0-9p]+f?_ASAP7_75t_([A-Z]+)$} $master -> family flavor]} {
        error "eco: no drive strength in the cell name $master"
    }
    set area [get_property [lindex [get_lib_cells */$master] 0] area]
    set best ""
    set largest ""
    foreach cell [get_lib_cells */${family}x*_ASAP7_75t_$flavor] {
        set name [get_name $cell]
        if {![regexp "^${family}x\[0-9\]+f?_ASAP7_75t_$flavor\$" $name] || [dont_use $name]} {
            continue
        }
        set size [get_property $cell area]
        if {$size <= $area} {
            continue
        }
        if {$size >= 1.5 * $area && ($best eq "" || $size < [lindex $best 1])} {
            set best [list $name $size]
        }
        if {$largest eq "" || $size > [lindex $largest 1]} {
            set largest [list $name $size]
        }
    }
    if {$best ne ""} {
        return [lindex $best 0]
    }
    return [lindex $largest 0]
}

# Instances that drive a net with a slew or capacitance miss, each with the
# cell that it is to take.
proc stronger_drivers {} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
    set pairs {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set inst [get_cells -of_objects $driver]
            set master [get_property $inst ref_name]
            if {[dict exists $pairs [get_full_name $inst]] || [string match *bfs_bank* $master] || [string match *fakeram* $master]} {
                continue
            }
            set cell [stronger_cell $master]
            if {$cell ne ""} {
                dict set pairs [get_full_name $inst] $cell
            }
        }
    }
    if {[dict size $pairs] == 0} {
        error "eco: no driver to size up for the misses:\n$text"
    }
    return $pairs
}

if {$extracted && ([sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin || [sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin)} {
    eco_round {
        eco_repair_setup $setup_margin
        eco_repair_hold $hold_margin
    }
} elseif {$extracted} {
    puts "eco: routed timing meets, nothing to repair"
} else {
    puts "eco: the route left shorts and no extraction, nothing to repair"
}

write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v

# REPORTS
proc save_layout {} {
    write_db $::out/$::design.odb
    write_def $::out/$::design.def
    write_verilog $::out/$::design.v
}

proc extract_layout {} {
    extract_parasitics -ext_model_file $::rules
    write_spef $::out/$::design.spef
    read_spef $::out/$::design.spef
}

proc electrical_misses {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

if {[catch {extract_layout} message]} {
    puts "eco: no extraction: $message"
} else {
    # SLEW ROUND
    # A setup repair's new buffer can drive a net that the router made longer
    # than the repair's estimate. Each driver of a net with a slew or
    # capacitance miss on the extracted wires is sized up to a stronger cell of
    # its function and threshold, and one more round legalizes it and routes
    # its nets again.
    set misses [electrical_misses]
    if {$misses > 0} {
        set ::stronger [stronger_drivers]
        puts "eco: $misses slew or capacitance misses on extracted wires, [expr {[llength $::stronger] / 2}] drivers sized up"
        eco_round {
            foreach {inst cell} $::stronger {
                if {![replace_cell $inst $cell]} {
                    error "eco: $inst does not take $cell"
                }
            }
        }
        save_layout
        extract_layout
    }

    # TIMING ROUNDS
    # The rounds above judge setup and hold on the route stage's extraction,
    # and their own new wires can take the margins back. While the final
    # extraction reads setup or hold under its margin, one more round
    # repairs them, and sizes up the drivers of any new slew miss, up to
    # timing_rounds rounds (settings).
    for {set round 1} {$round <= $timing_rounds} {incr round} {
        set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
        set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
        set misses [electrical_misses]
        if {$setup >= $setup_margin && $hold >= $hold_margin && $misses == 0} {
            break
        }
        puts [format "eco: timing round %d on extracted wires: setup %.1f ps, hold %.1f ps, %d slew or capacitance misses" \
                  $round $setup $hold $misses]
        set ::stronger {}
        if {$misses > 0} {
            set ::stronger [stronger_drivers]
        }
        eco_round {
            foreach {inst cell} $::stronger {
                if {![replace_cell $inst $cell]} {
                    error "eco: $inst does not take $cell"
                }
            }
            eco_repair_setup $setup_margin
            eco_repair_hold $hold_margin
        }
        save_layout
        extract_layout
    }
}
foreach corner {SS FF} {
    report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
        > $out/setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
        > $out/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
puts "eco:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
