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
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/tile/settings.tcl
source flow/eco1/layout_settings.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(FLOW_OUT)
set design $::env(FLOW_DESIGN)
set frozen_dir $::env(ECO_FROZEN)
set_routing_layers -signal $signal_layers -clock $clock_layers

# FROZEN LAYOUT
# The frozen stage lists every cell of release 1.3's routed tile with its
# master and place, and every signal net with its pins.
proc frozen_cells {} {
    global frozen_dir
    set cells [dict create]
    set channel [open $frozen_dir/cells.txt]
    while {[gets $channel line] >= 0} {
        set fields [split $line " "]
        dict set cells [lindex $fields 0] [lrange $fields 1 end]
    }
    close $channel
    return $cells
}

proc frozen_nets {} {
    global frozen_dir
    set nets [dict create]
    set channel [open $frozen_dir/nets.txt]
    while {[gets $channel line] >= 0} {
        set fields [split $line " "]
        dict set nets [lindex $fields 0] [join [lrange $fields 1 end] " "]
    }
    close $channel
    return $nets
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins "port:[$bterm getName]"
    }
    join [lsort $pins] " "
}

proc signal_net {net} {
    expr {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]}
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Cells that the frozen layout lacks, in the order of the database.
proc new_cells {frozen} {
    global block
    set cells {}
    foreach inst [$block getInsts] {
        if {![dict exists $frozen [$inst getName]]} {
            lappend cells $inst
        }
    }
    return $cells
}

# LOCKED FROZEN CELLS
# Every frozen cell is locked while a step that places cells runs, and gets
# its status back after it, so that only new cells move. A frozen cell that
# moved anyway stops the stage.
proc lock_frozen {frozen} {
    global block held
    set held [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $frozen $name]} {
            dict set held $name [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
}

proc release_frozen {frozen} {
    global block held
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $held $name]} {
            $inst setPlacementStatus [dict get $held $name]
            lassign [dict get $frozen $name] master x y
            lassign [$inst getLocation] now_x now_y
            if {$now_x != $x || $now_y != $y} {
                lappend moved $name
            }
        }
    }
    if {[llength $moved] > 0} {
        error "[llength $moved] frozen cells moved, first [lindex $moved 0]"
    }
}

# Frozen cells are held while repairs run, so that none is sized or removed.
proc hold_frozen {frozen on} {
    global block
    foreach inst [$block getInsts] {
        if {[dict exists $frozen [$inst getName]]} {
            $inst setDoNotTouch $on
        }
    }
}

proc legalize {frozen} {
    lock_frozen $frozen
    detailed_placement
    release_frozen $frozen
}

# CLOCK QUERIES
proc clock_pin {iterm} {
    expr {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"}
}

proc clock_loads {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[clock_pin $iterm]} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Register clock pins below a net, through clock buffers and clock gates.
proc register_sinks {net} {
    global clock_buffer
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[$inst findITerm GCLK] ne "NULL" && [clock_pin $iterm]} {
            set gated [[$inst findITerm GCLK] getNet]
            if {$gated ne "NULL"} {
                lappend pins {*}[register_sinks $gated]
            }
        } elseif {[clock_pin $iterm]} {
            lappend pins $iterm
        } elseif {[[$inst getMaster] getName] eq $clock_buffer} {
            lappend pins {*}[register_sinks [[$inst findITerm Y] getNet]]
        }
    }
    return $pins
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc late_arrival {pin} {
    with_output_to_variable text {report_arrival -scene SS -digits 2 $pin}
    if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text match late]} {
        return ""
    }
    return $late
}

proc slew_at {pin} {
    with_output_to_variable text {report_slews -corner SS -digits 2 $pin}
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text match rise fall]} {
        error "no slew read at $pin"
    }
    expr {max($rise, $fall)}
}

proc mean {values} {
    expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}
}

# Registers that a register talks to: those of its data input's fan-in and
# of its output's fan-out, through logic, up to a depth.
proc neighbour_registers {inst depth} {
    set found [dict create]
    foreach direction {in out} {
        set front [list $inst]
        set seen [dict create [$inst getName] 1]
        for {set step 0} {$step < $depth && [llength $front] > 0} {incr step} {
            set next {}
            foreach cell $front {
                foreach iterm [$cell getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || ![signal_net $net] || [clock_pin $iterm]
                        || [[$iterm getMTerm] getName] in {SI SE} || [llength [$net getITerms]] > 64} {
                        continue
                    }
                    if {($direction eq "in" && ![$iterm isInputSignal]) || ($direction eq "out" && ![$iterm isOutputSignal])} {
                        continue
                    }
                    foreach other [$net getITerms] {
                        set far [$other getInst]
                        if {[dict exists $seen [$far getName]] || [clock_pin $other]} {
                            continue
                        }
                        if {($direction eq "in" && ![$other isOutputSignal]) || ($direction eq "out" && ![$other isInputSignal])} {
                            continue
                        }
                        dict set seen [$far getName] 1
                        if {[[$far getMaster] isBlock]} {
                            continue
                        } elseif {[[$far getMaster] isSequential]} {
                            dict set found [$far getName] $far
                        } else {
                            lappend next $far
                        }
                    }
                }
            }
            set front $next
        }
    }
    dict values $found
}

# The mean late arrival at SS of the frozen registers that some new ones
# talk to, or of all registers where they talk to none.
proc talk_target {sinks frozen} {
    global talk_depth
    set partners [dict create]
    foreach pin $sinks {
        foreach other [neighbour_registers [$pin getInst] $talk_depth] {
            if {[dict exists $frozen [$other getName]]} {
                dict set partners [$other getName] 1
            }
        }
    }
    set arrivals [lsearch -all -inline -not -exact [lmap name [dict keys $partners] {late_arrival "$name/CLK"}] ""]
    if {[llength $arrivals] == 0} {
        return [mean_clock_arrival clk SS]
    }
    mean $arrivals
}

# The new leaf buffers: new clock buffers whose input hangs on the frozen
# tree, each with what it clocks.
proc new_leaves {frozen} {
    global block clock_buffer
    set leaves {}
    foreach inst [$block getInsts] {
        if {[dict exists $frozen [$inst getName]] || [[$inst getMaster] getName] ne $clock_buffer} {
            continue
        }
        set source [driver [[$inst findITerm A] getNet]]
        if {$source ne "" && [dict exists $frozen [[$source getInst] getName]]} {
            set label [[[$inst findITerm Y] getNet] getName]
            foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getInst] findITerm GCLK] ne "NULL"} {
                    set label [[$iterm getInst] getName]
                }
            }
            lappend leaves [list $label $inst]
        }
    }
    return $leaves
}

# Slew at every new clock pin at SS, and each new leaf's latency against the
# frozen flops that its flops talk to, written to a file and the log.
proc clock_report {frozen file label} {
    global block clock_buffer max_clock_slew
    set register_pins 0
    set tree_pins 0
    set worst_register 0.0
    set worst_tree 0.0
    set worst_tree_pin ""
    set tree_list {}
    foreach inst [$block getInsts] {
        if {[dict exists $frozen [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[clock_pin $iterm] && [[$inst getMaster] isSequential] && [$inst findITerm GCLK] eq "NULL"} {
                set worst_register [expr {max($worst_register, [slew_at [pin_name $iterm]])}]
                incr register_pins
            } elseif {[clock_pin $iterm] || ([$iterm isInputSignal] && [[$inst getMaster] getName] eq $clock_buffer)} {
                set slew [slew_at [pin_name $iterm]]
                lappend tree_list [list [pin_name $iterm] $slew]
                if {$slew > $worst_tree} {
                    set worst_tree $slew
                    set worst_tree_pin [pin_name $iterm]
                }
                incr tree_pins
            }
        }
    }
    set pins_file [open [file rootname $file]_pins.txt w]
    puts $pins_file "# New clock pins of ECO 1 ($label): slew and late latency at SS, by leaf"
    set channel [open $file w]
    puts $channel "# New leaves of ECO 1 ($label): slew and late latency at SS"
    puts $channel [format "%-52s %5s %8s %9s %9s %9s %8s" leaf pins slew_ps latency_ps range_ps frozen_ps offset_ps]
    set offsets {}
    foreach leaf [new_leaves $frozen] {
        lassign $leaf name inst
        set sinks [register_sinks [[$inst findITerm Y] getNet]]
        if {[llength $sinks] == 0} {
            puts $channel [format "%-52s %5d" $name 0]
            continue
        }
        set pins [lmap pin $sinks {pin_name $pin}]
        set slews [lmap pin $pins {slew_at $pin}]
        set arrivals [lmap pin $pins {late_arrival $pin}]
        set target [talk_target $sinks $frozen]
        set offset [expr {[mean $arrivals] - $target}]
        puts $pins_file [format "%s: %d pins, frozen flops they talk to at %.1f ps" $name [llength $pins] $target]
        foreach pin $pins slew $slews late $arrivals {
            puts $pins_file [format "  %-70s %6.1f %7.1f" $pin $slew $late]
        }
        lappend offsets $offset
        set line [format "%-52s %5d %8.1f %9.1f %4.0f-%-4.0f %9.1f %+8.1f" $name [llength $pins] \
                      [tcl::mathfunc::max {*}$slews] [mean $arrivals] [tcl::mathfunc::min {*}$arrivals] \
                      [tcl::mathfunc::max {*}$arrivals] $target $offset]
        puts $channel $line
    }
    close $channel
    puts $pins_file "other new clock tree pins: [llength $tree_list]"
    foreach item $tree_list {
        puts $pins_file [format "  %-70s %6.1f" {*}$item]
    }
    close $pins_file
    puts [format "clock: %d new register clock pins, worst slew %.1f ps at SS (aim %d ps)" \
              $register_pins $worst_register $max_clock_slew]
    puts [format "clock: %d other new clock tree pins, worst slew %.1f ps at SS (%s)" $tree_pins $worst_tree $worst_tree_pin]
    puts [format "clock: %d new leaves, latency against the frozen flops they talk to %+.1f to %+.1f ps, list in %s" \
              [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [file tail $file]]
}

# CONSTRAINTS
# As in the frozen repair round: propagated clocks, scan_en free so that
# shift paths keep their hold repair, and inputs repaired against a minimum
# delay 8 ps under the budget's.
proc eco_constraints {} {
    global port_hold_extra
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival clk] -min -$port_hold_extra [all_inputs -no_clocks]
}

# New cells by the stage that added them: the netlist's own, then each
# stage's, read from the list that the stage before wrote.
proc write_new_cells {frozen kind} {
    global block out
    set previous [dict create]
    set list [file dirname $::env(FLOW_IN)]/new_cells.txt
    if {[file exists $list]} {
        set channel [open $list]
        while {[gets $channel line] >= 0} {
            dict set previous {*}[split $line " "]
        }
        close $channel
    }
    set channel [open $out/new_cells.txt w]
    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $frozen $name]} {
            puts $channel "$name [expr {[dict exists $previous $name] ? [dict get $previous $name] : $kind}]"
            incr count
        }
    }
    close $channel
    return $count
}

# DETAILED ROUTE
# As in the frozen route: calls repeat while each removes a fifth of the
# markers left. A pin without an access point (DRT-1231), which an ECO's
# route can meet on a net it did not touch, has that net's wires destroyed
# and the route run again.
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

proc route_once {args} {
    global block out
    for {set attempt 0} {$attempt < 3} {incr attempt} {
        if {![catch {detailed_route -output_drc $out/drc.rpt -verbose 1 {*}$args} message]} {
            return
        }
        if {![string match "*DRT-1231*" $message]} {
            error $message
        }
        set nets {}
        foreach word [regexp -all -inline {\S+} $message] {
            set net [$block findNet [string trim $word "',."]]
            if {$net ne "NULL"} {
                lappend nets $net
            }
        }
        if {[llength $nets] == 0} {
            error "route: no net named in $message"
        }
        puts "route: DRT-1231 on [llength $nets] nets, their wires destroyed"
        global_route -start_incremental -allow_congestion
        foreach net $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental -allow_congestion
    }
    error "route: DRT-1231 after three attempts"
}

proc route_calls {args} {
    global out route_calls
    route_once {*}$args
    set markers [route_markers $out/drc.rpt]
    puts "route: call 1 leaves $markers markers"
    for {set call 2} {$call <= $route_calls && $markers > 0} {incr call} {
        route_once {*}$args
        set left [route_markers $out/drc.rpt]
        puts "route: call $call leaves $left markers"
        set gained [expr {$markers - $left}]
        set markers $left
        if {5 * $gained < $markers + $gained} {
            break
        }
    }
    return $markers
}

proc save_stage {name} {
    global out design
    write_db $out/$design.odb
    write_def $out/$design.def
    write_verilog $out/$design.v
    puts "saved stage $name"
}
