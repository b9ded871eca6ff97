source flow/eco1/layout_open.tcl
source $::env(FLOW_HOOKS)/eco.tcl

set frozen [frozen_cells]
set frozen_wiring [frozen_nets]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
eco_constraints

proc report_timing_files {tag} {
    global out
    report_checks -corner SS -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
        > $out/setup_SS_$tag.rpt
    report_checks -corner FF -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
        > $out/hold_FF_$tag.rpt
    set setup [worst_slack -max -corner SS]
    set hold [worst_slack -min -corner FF]
    puts [format "final: %s setup SS worst %.1f ps, hold FF worst %.1f ps" $tag $setup $hold]
    report_tns -digits 1
    list $setup $hold
}

# Extraction refuses a layout with shorts; the reports then stand on the
# global routes.
proc extract {name} {
    global out rules
    if {[catch {extract_parasitics -ext_model_file $rules} message]} {
        puts "final: no extraction: $message"
        estimate_parasitics -global_routing
        return 0
    }
    write_spef $out/$name.spef
    read_spef $out/$name.spef
    return 1
}

# ROUTED TIMING
set extracted [extract routed]
lassign [report_timing_files routed] setup hold

# REPAIR
# Setup and hold are repaired to the frozen round's margins with every
# frozen cell held and locked, so that new buffers and new cells alone
# change. Nets whose pins changed or moved are routed again. A route with
# shorts has no extraction, and the repair then works on the global routes,
# since the new logic can miss setup by far more than wires that are not yet
# legal would change.
set repaired 0
if {$setup < $setup_margin || $hold < $hold_margin} {
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    lock_frozen $frozen
    hold_frozen $frozen 1
    global_route -start_incremental -allow_congestion
    eco_repair_setup $setup_margin
    eco_repair_hold $hold_margin
    hold_frozen $frozen 0
    detailed_placement
    release_frozen $frozen

    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
            lappend changed $inst
        }
    }
    set nets [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [signal_net $net]} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach net [dict values $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "repair: [llength $changed] cells new, resized or moved, [dict size $nets] nets routed again"
    global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion.rpt
    set markers [route_calls]
    set repaired 1
}

proc filler_master {name} {
    global filler_masters
    foreach pattern $filler_masters {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# SLEW OF LONG NETS
# The whole reroute and the new loads can leave a net too slow for the
# slew limit: in release 1.4, 30 pins at SS, on nets of the page requests'
# fill registers and the offset buffer's entries (SDFHx1, QN) that reach
# the work queue's and the offset walk's new logic 35 to 200 um off. Where
# the slew on a net exceeds slew_target at SS, a buffer beside its driver
# takes the loads that lie more than slew_near from it. Cells fill the
# spine's top rows there, so its site is found by taking out the filler
# run nearest to the driver, and the row it stands in joins the ECO rows.
# Both nets are routed again, and a second round reads the new wires.
proc filler_runs {row} {
    global block row_fillers
    set runs {}
    set fillers [lsort -integer -index 0 [dict get $row_fillers $row]]
    set run {}
    set right ""
    foreach item $fillers {
        lassign $item left width inst
        if {$right ne "" && $left != $right} {
            lappend runs $run
            set run {}
        }
        lappend run $item
        set right [expr {$left + $width}]
    }
    if {[llength $run] > 0} {
        lappend runs $run
    }
    return $runs
}

set slew_buffers {}
set slew_rows [dict create]
for {set slew_round 1} {$slew_round <= $slew_rounds} {incr slew_round} {
    if {$extracted == 0 || $repaired || $slew_round > 1} {
        set extracted [extract slew]
    }
    set slew_nets {}
    foreach net [$block getNets] {
        if {![signal_net $net] || [llength [clock_loads $net]] > 0} {
            continue
        }
        set pin [driver $net]
        if {$pin eq "" || [[[$pin getInst] getMaster] isBlock]} {
            continue
        }
        if {[slew_at [pin_name $pin]] < $slew_target - 60} {
            continue
        }
        set worst 0.0
        foreach iterm [$net getITerms] {
            set worst [expr {max($worst, [slew_at [pin_name $iterm]])}]
        }
        if {$worst > $slew_target} {
            lappend slew_nets [list $net $pin $worst]
        }
    }
    puts "final: slew round $slew_round: [llength $slew_nets] nets over $slew_target ps at SS"
    if {[llength $slew_nets] == 0} {
        break
    }
    # the filler of each row, as {x width instance}
    set row_fillers [dict create]
    set rows_at [dict create]
    foreach row [$block getRows] {
        dict set row_fillers $row {}
        dict lappend rows_at [[$row getBBox] yMin] $row
    }
    foreach inst [$block getInsts] {
        if {![filler_master [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        foreach row [expr {[dict exists $rows_at $y] ? [dict get $rows_at $y] : {}}] {
            set box [$row getBBox]
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                dict lappend row_fillers $row [list $x [[$inst getMaster] getWidth] $inst]
            }
        }
    }
    set master [$db findMaster $slew_buffer]
    set width [$master getWidth]
    lock_frozen $frozen
    global_route -start_incremental -allow_congestion
    foreach item $slew_nets {
        lassign $item net pin worst
        lassign [centre [$pin getInst]] dx dy
        set far {}
        foreach iterm [$net getITerms] {
            if {$iterm eq $pin} {
                continue
            }
            lassign [centre [$iterm getInst]] x y
            if {abs($x - $dx) + abs($y - $dy) > $slew_near * $dbu} {
                lappend far $iterm
            }
        }
        if {[llength $far] == 0} {
            puts "final: [$net getName] has no load beyond $slew_near um; left as it is"
            continue
        }
        # the filler run nearest to the driver that holds the buffer
        set best ""
        dict for {y rows} $rows_at {
            if {abs($y - $dy) > $slew_reach * $dbu} {
                continue
            }
            foreach row $rows {
                set site [[$row getSite] getWidth]
                set xmin [[$row getBBox] xMin]
                foreach run [filler_runs $row] {
                    set left [lindex $run 0 0]
                    set right [expr {[lindex $run end 0] + [lindex $run end 1]}]
                    if {$right - $left < $width} {
                        continue
                    }
                    set at [expr {min($right - $width, max($left, round($dx - $width / 2.0)))}]
                    set at [expr {$xmin + ($at - $xmin) / $site * $site}]
                    if {$at < $left} {
                        incr at $site
                    }
                    if {$at + $width > $right} {
                        continue
                    }
                    set distance [expr {abs($at + $width / 2 - $dx) + abs($y - $dy)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $row $at $run]
                    }
                }
            }
        }
        if {$best eq ""} {
            puts "final: no filler run within $slew_reach um of the driver of [$net getName]"
            continue
        }
        lassign $best distance row at run
        set kept {}
        foreach filler [dict get $row_fillers $row] {
            lassign $filler x w inst
            if {$x < $at + $width && $x + $w > $at} {
                dict unset frozen [$inst getName]
                odb::dbInst_destroy $inst
            } else {
                lappend kept $filler
            }
        }
        dict set row_fillers $row $kept
        dict set slew_rows [$row getName] 1
        set name "eco1_slew_[llength $slew_buffers]"
        set buffer [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block "${name}_out"]
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $output
        }
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $net
            } elseif {[$iterm isOutputSignal]} {
                $iterm connect $output
            }
        }
        $buffer setOrient [$row getOrient]
        $buffer setLocation $at [[$row getBBox] yMin]
        $buffer setPlacementStatus PLACED
        global_connect
        foreach routed [list $net $output] {
            if {[$routed getWire] ne "NULL"} {
                odb::dbWire_destroy [$routed getWire]
            }
        }
        lappend slew_buffers $buffer
        puts [format "final: %s beside %s (%.0f ps), %d loads, %.1f um from the driver" $name \
                  [pin_name $pin] $worst [llength $far] [expr {$distance / double($dbu)}]]
    }
    global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion.rpt
    release_frozen $frozen
    set markers [route_calls]
    set extracted 0
}
set extracted [extract slew_buffered]
puts "final: [llength $slew_buffers] buffers beside slow drivers, in [dict size $slew_rows] rows that join the ECO rows"
set channel [open $out/slew_rows.txt w]
puts $channel "# rows whose filler the final stage took out for buffers beside frozen drivers"
foreach name [lsort [dict keys $slew_rows]] {
    puts $channel $name
}
close $channel

# THRESHOLDS OF FROZEN CELLS
# The new loads and the new logic behind them lengthen paths through frozen
# cells, which the repair above holds. Those cells, and new cells, may now
# change threshold voltage within their footprint, which moves no cell. The
# flavours' pin shapes on M1 differ, though: a swap left 12 markers of
# short and minimum area at swapped cells, so the nets of every swapped
# cell are routed again.
if {[worst_slack -max -corner SS] < $setup_margin} {
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    lock_frozen $frozen
    repair_timing -setup -setup_margin $setup_margin -match_cell_footprint -skip_buffering -skip_pin_swap \
        -skip_gate_cloning -skip_buffer_removal -skip_cell_moves
    release_frozen $frozen
    set nets [dict create]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] ne [[$inst getMaster] getName]} {
            incr swapped
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [signal_net $net]} {
                    dict set nets [$net getName] $net
                }
            }
        }
    }
    if {$swapped > 0} {
        global_route -start_incremental -allow_congestion
        foreach net [dict values $nets] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion.rpt
        set markers [route_calls]
    }
    puts [format "final: after threshold swaps of %d cells, %d nets routed again, setup SS worst %.1f ps" \
              $swapped [dict size $nets] [worst_slack -max -corner SS]]
}

# FILL AND CHECKS
filler_placement $filler_masters
global_connect
check_placement
if {[check_antennas] > 0} {
    repair_antennas -jumper_only
    route_calls
}
check_antennas -report_file $out/antenna.rpt
drt::check_drc -output_file $out/drc_final.rpt
set markers [route_markers $out/drc_final.rpt]

write_new_cells $frozen repair
save_stage final

# REPORTS
set extracted [extract $design]
lassign [report_timing_files final] setup hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
clock_report $frozen $out/clock.txt "routed and extracted"

# ECO COUNTS
# Against the frozen layout: cells added, removed, resized and moved, and
# nets whose pins changed. Filler, taken out of the ECO rows and placed
# again, is counted apart.
set kinds [dict create]
set channel [open $out/new_cells.txt]
while {[gets $channel line] >= 0} {
    lassign [split $line " "] name kind
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![filler_master [[$inst getMaster] getName]]} {
        dict incr kinds $kind
    }
}
close $channel
set removed_logic 0
set removed_filler 0
set resized 0
set moved 0
dict for {name fields} $frozen {
    lassign $fields master x y
    set inst [$block findInst $name]
    if {[filler_master $master]} {
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master || [$inst getLocation] ne [list $x $y]} {
            incr removed_filler
        }
        continue
    }
    if {$inst eq "NULL"} {
        incr removed_logic
        continue
    }
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
    if {[$inst getLocation] ne [list $x $y]} {
        incr moved
    }
}
set refilled 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[filler_master [[$inst getMaster] getName]] && (![dict exists $frozen $name]
        || [lrange [dict get $frozen $name] 0 2] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]])} {
        incr refilled
    }
}
set new_nets 0
set changed_nets 0
foreach net [$block getNets] {
    if {![signal_net $net]} {
        continue
    }
    if {![dict exists $frozen_wiring [$net getName]]} {
        incr new_nets
    } elseif {[dict get $frozen_wiring [$net getName]] ne [net_pins $net]} {
        incr changed_nets
    }
}
set overflow 0
if {[file exists $out/congestion.rpt]} {
    set overflow [route_markers $out/congestion.rpt]
}

set routed [dict create]
set channel [open [file dirname $::env(FLOW_IN)]/routed.txt]
while {[gets $channel line] >= 0} {
    dict set routed {*}[split $line " "]
}
close $channel

set lines {}
lappend lines "cells added: [tcl::mathop::+ {*}[dict values $kinds]] ([join [lmap {kind count} $kinds {string cat $kind " " $count}] {, }])"
lappend lines "frozen cells removed: $removed_logic swept gates"
lappend lines "filler: $removed_filler frozen fillers taken out of the ECO rows, $refilled placed again"
lappend lines "frozen cells resized: $resized, moved: $moved"
lappend lines "nets: $new_nets new, $changed_nets frozen nets with changed pins"
lappend lines "nets routed again: [dict get $routed touched] touched by the ECO, [dict get $routed all] in all by the route stage"
lappend lines "buffers beside drivers of slow nets: [llength $slew_buffers], in [dict size $slew_rows] rows whose filler they took (slew_rows.txt)"
lappend lines "DRC markers on the final layout: $markers"
lappend lines "global route congestion entries at the last route: $overflow"
lappend lines [format "setup SS worst %.1f ps, hold FF worst %.1f ps (repair margins %d and %d ps)" \
                   $setup $hold $setup_margin $hold_margin]
set channel [open $out/eco_report.txt w]
puts $channel "# ECO 1 on release 1.3's routed tile, written by the final stage of the ECO's layout"
foreach line $lines {
    puts $channel $line
    puts "final: $line"
}
close $channel
