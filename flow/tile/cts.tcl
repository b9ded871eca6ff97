# CORNERS
# Setup is repaired at the slow corner and hold at the fast one, in one
# session. The bank's views are named by corner too.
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
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/tile/settings.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(FLOW_OUT)
set_routing_layers -signal $signal_layers -clock $clock_layers

# CROSSBAR BAND
# The band only guided placement. The tree, its repair and the legalizer
# need the whole spine, and a cell added outside the crossbar's group could
# not enter the band.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# CLOCK TREE SETTINGS
set clock_buffer BUFx12f_ASAP7_75t_L
set clock_wire_layer M5
set max_skew 30                     ;# ps, within the port skew that sign-off allows
set max_clock_slew 25               ;# ps in the builder's estimate; at 45 one routed branch of 167 um reached 62.8 ps at TT (run release-1.0), at 38 69.5 ps at SS (run release-1.1), at 30 a gated tree's 176 um net 64.8 ps at SS (run tile-outline-1)
set_wire_rc -clock -layer $clock_wire_layer

# PORT BUFFERS
buffer_ports -inputs -outputs
detailed_placement

# MACROS
set banks {}
set buffers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "bfs_bank"} {
        lappend banks $inst
    } elseif {$master eq "fakeram7_64x256"} {
        lappend buffers $inst
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc new_net {name} {
    global block
    odb::dbNet_create $block $name
}

# A clock buffer at x, y in um, placed for the legalizer to settle.
proc trunk_buffer {name x y in_net out_net} {
    global block db dbu clock_buffer
    set inst [odb::dbInst_create $block [$db findMaster $clock_buffer] $name]
    [$inst findITerm A] connect $in_net
    [$inst findITerm Y] connect $out_net
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# PAGE BUFFER CLOCKS
# The tree builder would put the page buffers on a macro tree of their own
# and clock them well before the registers. Their clock pins are taken off
# here and hung on the nearest leaf of the register tree once it stands.
set clk_net [[$block findBTerm clk] getNet]
foreach buffer $buffers {
    [$buffer findITerm clk] disconnect
}

# CLOCK TRUNK
# The clock enters at the middle of the north edge. A balanced trunk of
# buffers runs down the spine to one tap beside each pair of banks, level
# with the banks' clock pins in the middle of their spine-facing edges, so
# that a tap reaches both banks of its pair by a straight wire.
set bank_height [expr {double([[[lindex $banks 0] getMaster] getHeight]) / $dbu}]
set pair_ys {}
foreach bank $banks {
    lappend pair_ys [expr {[lindex [centre $bank] 1] / double($dbu)}]
}
set pair_ys [lsort -real -decreasing -unique $pair_ys]
if {[llength $pair_ys] != $pairs} {
    error "cts: banks stand in [llength $pair_ys] rows, not $pairs"
}
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set core_top [expr {[$core yMax] / double($dbu)}]

# A tap that would fall on a page buffer goes to the west of it.
proc clear_of_buffers {x y} {
    global buffers dbu sram_halo
    foreach buffer $buffers {
        set box [$buffer getBBox]
        set x0 [expr {[$box xMin] / double($dbu) - $sram_halo}]
        set x1 [expr {[$box xMax] / double($dbu) + $sram_halo}]
        set y0 [expr {[$box yMin] / double($dbu) - $sram_halo}]
        set y1 [expr {[$box yMax] / double($dbu) + $sram_halo}]
        if {$x > $x0 - 2.0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set x [expr {$x0 - 3.0}]
        }
    }
    return $x
}

set port_net $clk_net
set sinks {}
foreach iterm [$clk_net getITerms] {
    lappend sinks $iterm
}
set trunk_in [new_net clk_trunk_root_out]
trunk_buffer clk_trunk_root $middle_x [expr {$core_top - 2.0}] $clk_net $trunk_in
set middle_y [expr {([lindex $pair_ys 0] + [lindex $pair_ys end]) / 2}]
set north_y [expr {($core_top - 2.0 + $middle_y) / 2}]
set north_net [new_net clk_trunk_north_out]
trunk_buffer clk_trunk_north [clear_of_buffers $middle_x $north_y] $north_y $trunk_in $north_net
set spine_net [new_net clk_trunk_spine_out]
trunk_buffer clk_trunk_spine [clear_of_buffers $middle_x $middle_y] $middle_y $north_net $spine_net
set tap_nets {}
for {set half 0} {$half < 2} {incr half} {
    set ys [lrange $pair_ys [expr {2 * $half}] [expr {2 * $half + 1}]]
    set y [expr {([lindex $ys 0] + [lindex $ys 1]) / 2}]
    set branch_net [new_net clk_trunk_branch${half}_out]
    trunk_buffer clk_trunk_branch$half [clear_of_buffers $middle_x $y] $y $spine_net $branch_net
    foreach y $ys {
        set pair [lsearch -real $pair_ys $y]
        set tap_net [new_net clk_tap${pair}_out]
        trunk_buffer clk_tap$pair [clear_of_buffers $middle_x $y] $y $branch_net $tap_net
        lappend tap_nets $tap_net
    }
}

# Each sink on the port's net moves to the tap of the nearest pair.
set tap_sinks [lrepeat $pairs 0]
foreach iterm $sinks {
    set inst [$iterm getInst]
    set y [expr {[lindex [centre $inst] 1] / double($dbu)}]
    set best 0
    for {set pair 1} {$pair < $pairs} {incr pair} {
        if {abs($y - [lindex $pair_ys $pair]) < abs($y - [lindex $pair_ys $best])} {
            set best $pair
        }
    }
    $iterm disconnect
    $iterm connect [lindex $tap_nets $best]
    lset tap_sinks $best [expr {[lindex $tap_sinks $best] + 1}]
}
for {set pair 0} {$pair < $pairs} {incr pair} {
    puts [format "cts: tap %d at y %.2f um drives %d clock pins" $pair [lindex $pair_ys $pair] [lindex $tap_sinks $pair]]
}
global_connect
detailed_placement

# Once legal, the trunk stays where it was laid: a repair had moved its
# root from the north edge to the spine's middle, which left 145 um of wire
# and a 63.8 ps slew at TT on its input (run tile-signoff-4).
foreach inst [$block getInsts] {
    if {[string match clk_t* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# CLOCK TREE
# The tree builder takes the trunk as given and builds below the taps, the
# axi_clk tree and the trees behind the clock gates, which it balances
# against the taps' own. Named nets (-clk_nets) would leave the gated trees
# unbalanced, by up to 400 ps here. The banks' inner latency comes from
# their Liberty (min and max clock tree path), so the builder clocks their
# pins that much ahead.
set tree_options {}
if {$tree_buffer_distance ne ""} {
    lappend tree_options -distance_between_buffers $tree_buffer_distance
}
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
    -max_skew $max_skew -max_slew $max_clock_slew {*}$tree_options

# PAGE BUFFERS ON THE REGISTER TREE
# Each page buffer's clock pin joins the nearest leaf buffer of the tap tree
# below it, which also clocks registers, or, with page_buffer_leaves
# (settings), a leaf buffer of its own beside that one. Only buffers that the
# taps reach through buffers alone count, since a leaf behind a clock gate
# stops.
set page_leaf 0
set ungated {}
set reached $tap_nets
while {[llength $reached] > 0} {
    set next {}
    foreach net $reached {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [[$inst getMaster] getName] eq $clock_buffer} {
                dict set ungated [$inst getName] 1
                lappend next [[$inst findITerm Y] getNet]
            }
        }
    }
    set reached $next
}
set leaves {}
foreach inst [$block getInsts] {
    if {![dict exists $ungated [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    set registers 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isSequential]} {
            incr registers
        }
    }
    if {$registers > 0} {
        lappend leaves [list $inst $net]
    }
}
foreach buffer $buffers {
    set pin [$buffer findITerm clk]
    lassign [$pin getAvgXY] found px py
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign [centre [lindex $leaf 0]] lx ly
        set distance [expr {abs($lx - $px) + abs($ly - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no leaf of the register tree for [$buffer getName]"
    }
    lassign $best leaf leaf_net
    if {$page_buffer_leaves} {
        # A leaf of its own: a clock buffer beside the nearest leaf, driven
        # by the same net, so that the page buffer stays at the registers'
        # depth and its 25 fF clock pin loads no register leaf.
        set own_net [new_net clknet_page_[incr page_leaf]]
        lassign [centre $leaf] lx ly
        trunk_buffer clkbuf_page_$page_leaf [expr {double($lx) / $dbu}] [expr {double($ly) / $dbu}] \
            [[$leaf findITerm A] getNet] $own_net
        $pin connect $own_net
        puts [format "cts: %s clocked from clkbuf_page_%d, beside %s, %.1f um away" [$buffer getName] \
                  $page_leaf [$leaf getName] [expr {$best_distance / double($dbu)}]]
    } else {
        $pin connect $leaf_net
        puts [format "cts: %s clocked from %s, %.1f um away" [$buffer getName] [$leaf getName] \
                  [expr {$best_distance / double($dbu)}]]
    }
}

# CLOCK GATES THAT DRIVE A TREE
# Behind a clock gate with many registers the tree builder puts a subtree
# whose root is a clock buffer beside the gate. The smallest gate drives
# that buffer's input too slowly: 62.0 ps at SS at its output over 10.8 um
# of wire (run clock-slew-1), over the 60 ps that the tree must keep at the
# slow corner. Each gate that drives a clock buffer takes the next size,
# same function and pins; the legalizer below makes room for it.
set gate_sizes {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L
                ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL}
set resized 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $gate_sizes $master]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $clock_buffer} {
            $inst swapMaster [$db findMaster [dict get $gate_sizes $master]]
            incr resized
            break
        }
    }
}
puts "cts: $resized clock gates that drive a clock buffer resized"
detailed_placement

# SCAN ORDER BY CLOCK LEAF
# The chains were stitched by place before the tree, so that neighbours in a
# chain often hang on different leaves or clock gates, and each such shift
# path then needed hold buffers (10,902 of them in the last route). Each
# chain keeps its flops and is walked again leaf by leaf: leaves in strips
# of their centres, flops within a leaf nearest first.
# The next flop of a chain behind net, through the buffers and inverters
# that repair put on the way, or the chain's scan_out port.
proc chain_next {net port depth} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return [list end NULL]
        }
    }
    set through {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [list flop $inst]
        } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lappend through $inst
        }
    }
    set found {}
    if {$depth > 0} {
        foreach inst $through {
            set next [chain_next [[$inst findITerm Y] getNet] $port [expr {$depth - 1}]]
            if {[lindex $next 0] eq "flop"} {
                return $next
            }
            if {$found eq ""} {
                set found $next
            }
        }
    }
    return $found
}

proc chain_flops {chain} {
    global block
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set port "scan_out\[$chain\]"
    set head ""
    set flops {}
    for {set step 0} {$step < 100000} {incr step} {
        lassign [chain_next $net $port 64] kind inst
        if {$kind eq "flop"} {
            if {$head eq ""} {
                set head [[$inst findITerm SI] getNet]
            }
            lappend flops $inst
            set net [[$inst findITerm QN] getNet]
        } elseif {$kind eq "end" && $head ne ""} {
            return [list $head $flops]
        } else {
            error "scan order: chain $chain stops at net [$net getName]"
        }
    }
    error "scan order: chain $chain does not end"
}

# Buffers whose loads were all scan inputs are left with none.
proc remove_idle_buffers {} {
    global block
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                continue
            }
            set net [[$inst findITerm Y] getNet]
            if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
                [$inst findITerm A] disconnect
                if {$net ne "NULL"} {
                    [$inst findITerm Y] disconnect
                    odb::dbNet_destroy $net
                }
                odb::dbInst_destroy $inst
                incr removed
                set again 1
            }
        }
    }
    return $removed
}

set leaf_strip 12.0                 ;# um, height of a strip of leaves
foreach chain $chain_ports {
    lassign [chain_flops $chain] head flops
    set leaves {}
    foreach flop $flops {
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set centres {}
    dict for {leaf members} $leaves {
        set x 0.0
        set y 0.0
        foreach flop $members {
            lassign [centre $flop] fx fy
            set x [expr {$x + $fx}]
            set y [expr {$y + $fy}]
        }
        lappend centres [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}] $leaf]
    }
    set centres [lsort -real -index 1 $centres]
    set low [lindex $centres 0 1]
    set high [lindex $centres end 1]
    set strips [expr {max(2, 2 * int(ceil(($high - $low) / $dbu / $leaf_strip / 2)))}]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set part {}
        foreach item $centres {
            set index [expr {min($strips - 1, int(($strips * ([lindex $item 1] - $low)) / max(1.0, $high - $low)))}]
            if {$index == $strip} {
                lappend part $item
            }
        }
        set part [lsort -real -index 0 $part]
        if {$strip % 2} {
            set part [lreverse $part]
        }
        lappend order {*}$part
    }

    set point [centre [lindex $flops 0]]
    set walk {}
    foreach item $order {
        set left [dict get $leaves [lindex $item 2]]
        while {[llength $left] > 0} {
            set best 0
            set best_distance -1
            set index 0
            foreach flop $left {
                lassign [centre $flop] fx fy
                set distance [expr {abs($fx - [lindex $point 0]) + abs($fy - [lindex $point 1])}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            set flop [lindex $left $best]
            set left [lreplace $left $best $best]
            lappend walk $flop
            set point [centre $flop]
        }
    }
    if {[llength $walk] != [llength $flops]} {
        error "scan order: chain $chain lost flops"
    }

    set previous $head
    set hops 0
    set last_leaf ""
    foreach flop $walk {
        set pin [$flop findITerm SI]
        $pin disconnect
        $pin connect $previous
        set previous [[$flop findITerm QN] getNet]
        set leaf [[$flop findITerm CLK] getNet]
        if {$leaf ne $last_leaf} {
            incr hops
            set last_leaf $leaf
        }
    }

    # A new buffer drives the port from the last flop. The old way to the
    # port is left without loads and goes below.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} {
            error "scan order: scan_out\[$chain\] has a load inside"
        }
        $iterm disconnect
    }
    set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] "scan_out_driver_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[centre [lindex $walk end]]
    $buffer setPlacementStatus PLACED
    puts [format "scan order: chain %d has %d flops on %d leaves in %d strips, %d leaf changes" \
              $chain [llength $walk] [dict size $leaves] $strips $hops]
}
puts "scan order: [remove_idle_buffers] buffers left without loads removed"

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Shift paths get hold repair only while scan_en is free, so its case
# analysis is lifted for the repairs. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

# The tester drives the inputs in shift mode with no minimum delay.
set_input_delay {*}[at_mean_arrival clk] -min 0 [all_inputs -no_clocks]
estimate_parasitics -placement

# MACRO CLOCKS
# A bank's registers are clocked at its pin plus its inner latency, which
# the arrival at the pin leaves out. Both are set against the top's own
# registers.
set register_mean [mean_clock_arrival clk SS]
puts [format "cts: mean clock arrival at the top's registers %.1f ps" $register_mean]
foreach inst [concat $banks $buffers] {
    set pin [get_pins [$inst getName]/clk]
    with_output_to_variable text {report_arrival -scene SS -digits 1 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text match early late]} {
        puts "cts: no clock arrival read at [get_full_name $pin]"
        continue
    }
    puts [format "cts: %s arrives %.1f ps from the registers' mean" [get_full_name $pin] \
              [expr {($early + $late) / 2 - $register_mean}]]
}

# AXI CLOCK DELAY
# axi_clk is clk divided outside the tile, and the two trees meet on the
# paths between the register port and the core. Its small tree is delayed
# at its root by a chain of buffers until its mean arrival matches clk's.
set axi_net [[$block findBTerm axi_clk] getNet]
lassign [[$block findBTerm axi_clk] getFirstPinLocation] found axi_x axi_y
set axi_chain 0
while {[mean_clock_arrival axi_clk SS] < [mean_clock_arrival clk SS] - 15} {
    set chain_net [new_net axi_clk_delay${axi_chain}_out]
    foreach iterm [$axi_net getITerms] {
        $iterm disconnect
        $iterm connect $chain_net
    }
    trunk_buffer axi_clk_delay$axi_chain [expr {double($axi_x) / $dbu}] [expr {$core_top - 2.0}] $axi_net $chain_net
    incr axi_chain
    estimate_parasitics -placement
    if {$axi_chain >= 40} {
        break
    }
}
global_connect
puts [format "cts: axi_clk delayed by %d buffers, mean arrival %.1f ps against clk's %.1f ps" $axi_chain \
          [mean_clock_arrival axi_clk SS] [mean_clock_arrival clk SS]]

report_clock_skew -digits 1 > $out/skew.rpt
report_clock_latency -digits 1 > $out/latency.rpt
puts "clock tree:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# TIMING REPAIR
# Hold is padded to 8 ps, so that 5 ps remain at FF on every endpoint once
# the wires are extracted.
set hold_margin 8
repair_design
repair_timing -setup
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
