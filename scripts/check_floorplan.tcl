# Holds a placed level and its flow settings to the floorplan and scan
# targets: utilization and aspect (bank), pairs, channels and spine (tile),
# keep-outs, pin sides, macro orientation, chains and routing layers. Reads
# FLOW_IN with the settings of FLOW_LEVEL.
set ::flow_sdc_later 1
source flow/open.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures {}
set results {}

proc fail {text} {
    lappend ::failures $text
}

proc result {name value} {
    lappend ::results [format "%-22s %s" $name $value]
}

proc microns {value} {
    expr {double($value) / $::dbu}
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set level $::env(FLOW_LEVEL)

if {$level eq "bank"} {
# UTILIZATION
# Cells, taps and macros over the core, as the specification counts them.
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization_now [expr {$used / $core_area}]
result utilization [format "%.3f (target %.2f)" $utilization_now $utilization]
if {abs($utilization_now - $utilization) > 0.015} {
    fail [format "utilization %.3f is not within 1.5 points of %.2f" $utilization_now $utilization]
}

# ASPECT
set aspect_now [expr {double([$core dx]) / [$core dy]}]
result aspect [format "%.3f (target %.2f)" $aspect_now $aspect]
if {abs($aspect_now - $aspect) > 0.02} {
    fail [format "core aspect %.3f is not %.2f" $aspect_now $aspect]
}
}

# KEEP-OUTS
# Every gap narrower than a tapped row piece beside a macro is blocked, and
# no cell but a tap stands in a blockage.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc covered {x0 y0 x1 y1} {
    foreach box $::blockages {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 <= $x0 && $by0 <= $y0 && $bx1 >= $x1 && $by1 >= $y1} {
            return 1
        }
    }
    return 0
}
set least [expr {round($channel_least * $dbu)}]
set walls [list [list wall [expr {[$core xMin] - $least}] [$core yMin] [$core xMin] [$core yMax]] \
                [list wall [$core xMax] [$core yMin] [expr {[$core xMax] + $least}] [$core yMax]]]
set boxes $walls
foreach inst $macros {
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set gaps 0
foreach a $boxes {
    foreach b $boxes {
        lassign $a a_name ax0 ay0 ax1 ay1
        lassign $b b_name bx0 by0 bx1 by1
        set y0 [expr {max($ay0, $by0)}]
        set y1 [expr {min($ay1, $by1)}]
        if {$bx0 - $ax1 > 0 && $bx0 - $ax1 < $least && $y1 > $y0} {
            incr gaps
            if {![covered $ax1 $y0 $bx0 $y1]} {
                fail "the [format %.2f [microns [expr {$bx0 - $ax1}]]] um gap from $a_name to $b_name has no keep-out"
            }
        }
    }
}
set inside 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [$inst getPlacementStatus] eq "NONE"} {
        continue
    }
    lassign [$inst getLocation] x y
    foreach box $blockages {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
            incr inside
        }
    }
}
result keep-outs "$gaps narrow gaps, [llength $blockages] blockages, $inside cells inside"
if {$inside} {
    fail "$inside cells stand in keep-outs"
}

if {$level eq "bank"} {
# PINS
# Every port is on the west edge, in the band centred on it, and the clock
# is at its middle.
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set half_band [expr {$pin_band * [$die dy] / 2}]
set off_side 0
set off_band 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    if {[$box xMin] != [$die xMin]} {
        incr off_side
        continue
    }
    if {abs(([$box yMin] + [$box yMax]) / 2 - $middle) > $half_band} {
        incr off_band
    }
}
set clock_box [[$block findBTerm clk] getBBox]
set clock_offset [microns [expr {abs(([$clock_box yMin] + [$clock_box yMax]) / 2 - $middle)}]]
result pins "[llength [$block getBTerms]] ports, $off_side off the west edge, $off_band off the band, clock [format %.2f $clock_offset] um from the middle"
if {$off_side || $off_band} {
    fail "$off_side ports are off the west edge and $off_band off the centred band"
}
if {$clock_offset > 1.0} {
    fail "clk is [format %.2f $clock_offset] um from the middle of the west edge"
}
} else {
# PINS AND BANKS
# Ports sit on their edges of the settings, the clock at the middle of the
# north edge. Pair p holds bank 2p mirrored on the west and bank 2p + 1 on
# the east, stacked from the north with plain channels of at most 10 um,
# and the spine between the columns is as wide as the settings say.
proc edge_of {box} {
    global die
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMin] == [$die xMin]} { return west }
    return east
}
set misplaced 0
foreach {side patterns} [list north $north_ports south $south_ports] {
    foreach port [get_ports $patterns] {
        set bterm [$block findBTerm [get_full_name $port]]
        if {[edge_of [$bterm getBBox]] ne $side} {
            incr misplaced
        }
    }
}
set clock_box [[$block findBTerm clk] getBBox]
set clock_offset [microns [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]]
result pins "[llength [$block getBTerms]] ports, $misplaced off their edge, clock [format %.2f $clock_offset] um from the middle"
if {$misplaced} {
    fail "$misplaced ports are off their edge"
}
if {$clock_offset > 1.0} {
    fail "clk is [format %.2f $clock_offset] um from the middle of the north edge"
}

set bank_boxes {}
foreach inst $macros {
    if {[[$inst getMaster] getName] ne "bfs_bank"} {
        continue
    }
    regexp {bank\D*(\d+)} [string map {\\ {}} [$inst getName]] -> index
    set want [expr {$index % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $want} {
        fail "bank $index is [$inst getOrient], not $want"
    }
    dict set bank_boxes $index [$inst getBBox]
}
set channels {}
for {set pair 0} {$pair < $pairs} {incr pair} {
    foreach side {0 1} {
        set index [expr {2 * $pair + $side}]
        set below [expr {$index + 2}]
        if {[dict exists $bank_boxes $below]} {
            set gap [microns [expr {[[dict get $bank_boxes $index] yMin] - [[dict get $bank_boxes $below] yMax]}]]
            lappend channels [format %.2f $gap]
            if {$gap > 10.0 || $gap < 0} {
                fail "the channel under bank $index is [format %.2f $gap] um"
            }
        }
    }
}
set spine_now [microns [expr {[[dict get $bank_boxes 1] xMin] - [[dict get $bank_boxes 0] xMax]}]]
result banks "[dict size $bank_boxes] banks, channels $channels um, spine [format %.2f $spine_now] um"
if {[dict size $bank_boxes] != 2 * $pairs} {
    fail "[dict size $bank_boxes] banks, not [expr {2 * $pairs}]"
}
if {abs($spine_now - $spine_width) > 1.0} {
    fail "the spine is [format %.2f $spine_now] um, not $spine_width"
}

# OUTLINE
# The die against the outline goal of the tile's locked limits, so that a
# spine widened by growth of the top shows here before sign-off.
set limits_file signoff/bfs_tile.limits.toml
if {![file readable $limits_file]} {
    fail "no $limits_file to read the outline goal from"
} else {
    set channel [open $limits_file]
    set limits [read $channel]
    close $channel
    if {![regexp {figure = "die_area_um2"[^\n]*\nmax = ([0-9.]+)} $limits -> die_most]} {
        fail "no die_area_um2 goal read from $limits_file"
    } else {
        set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
        result outline [format "die %.3f x %.3f um, %.0f um2, goal at most %.0f um2" \
            [microns [$die dx]] [microns [$die dy]] $die_area $die_most]
        if {$die_area > $die_most} {
            fail [format "the die is %.0f um2, over the goal of %.0f um2" $die_area $die_most]
        }
    }
}

# SPINE ROWS
# Standard cells and taps over the area of the spine's rows.
set rows_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set rows_area [expr {$rows_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set cells_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cells_area [expr {$cells_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
result "spine rows" [format "%.1f%% used, %.0f um2 of cells and taps in %.0f um2 of rows" \
    [expr {100 * $cells_area / $rows_area}] $cells_area $rows_area]

# CROSSBAR
# The crossbar's cells, weighted by area, centre within a quarter pair pitch
# of the spine's centre. A bank's bus length is the Manhattan distance from
# the middle of its pins that reach crossbar cells to the crossbar's
# centroid, and its first hop the mean half perimeter of those pins' nets.
source flow/tile/units.tcl
set units [top_cell_units $block]
set pair_pitch [microns [expr {[[dict get $bank_boxes 0] yMin] - [[dict get $bank_boxes 2] yMin]}]]
set spine_x [microns [expr {([[dict get $bank_boxes 0] xMax] + [[dict get $bank_boxes 1] xMin]) / 2.0}]]
set spine_y [microns [expr {([$core yMin] + [$core yMax]) / 2.0}]]
set area_sum 0.0
set x_sum 0.0
set y_sum 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [dict get $units [$inst getName]] ne $crossbar_unit} {
        continue
    }
    if {[$inst getPlacementStatus] eq "NONE"} {
        incr unplaced
        continue
    }
    set box [$inst getBBox]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set area_sum [expr {$area_sum + $area}]
    set x_sum [expr {$x_sum + $area * [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]}]
    set y_sum [expr {$y_sum + $area * [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]}]
}
set crossbar_x $spine_x
set crossbar_y $spine_y
if {$area_sum == 0 || $unplaced} {
    fail "no placed crossbar cell ($unplaced unplaced)"
} else {
    set crossbar_x [expr {$x_sum / $area_sum}]
    set crossbar_y [expr {$y_sum / $area_sum}]
    set offset_x [expr {$x_sum / $area_sum - $spine_x}]
    set offset_y [expr {$y_sum / $area_sum - $spine_y}]
    result crossbar [format "centroid (%.2f, %.2f) um, %+.2f um east and %+.2f um north of the spine's centre, limit %.2f um" \
        [expr {$x_sum / $area_sum}] [expr {$y_sum / $area_sum}] $offset_x $offset_y [expr {$pair_pitch / 4}]]
    if {hypot($offset_x, $offset_y) > $pair_pitch / 4} {
        fail [format "the crossbar's centroid is %.2f um from the spine's centre, over a quarter pair pitch (%.2f um)" \
            [expr {hypot($offset_x, $offset_y)}] [expr {$pair_pitch / 4}]]
    }
}
for {set pair 0} {$pair < $pairs} {incr pair} {
    set lengths {}
    foreach index [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
        set bank [$block findInst u_bank$index]
        set total 0.0
        set nets 0
        set pin_x 0.0
        set pin_y 0.0
        foreach iterm [$bank getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set reaches 0
            set extent [odb::Rect]
            $extent mergeInit
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {![[$inst getMaster] isBlock] && [dict get $units [$inst getName]] eq $crossbar_unit} {
                    set reaches 1
                }
                $extent merge [$other getBBox]
            }
            if {$reaches} {
                set total [expr {$total + [microns [expr {[$extent dx] + [$extent dy]}]]}]
                set pin_box [$iterm getBBox]
                set pin_x [expr {$pin_x + [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]]}]
                set pin_y [expr {$pin_y + [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]]}]
                incr nets
            }
        }
        if {$nets == 0} {
            fail "bank $index has no net to the crossbar"
            continue
        }
        set bus [expr {abs($pin_x / $nets - $crossbar_x) + abs($pin_y / $nets - $crossbar_y)}]
        lappend lengths [format "bank %d %.1f um (first hop %.1f um, %d nets)" $index $bus [expr {$total / $nets}] $nets]
    }
    result "  pair $pair bus" [join $lengths ", "]
}
}

# MACRO ORIENTATION
# The edge that holds a macro's signal pins faces logic: at least a tapped
# row piece of room lies in front of it.
foreach inst $macros {
    set box [$inst getBBox]
    set pins [odb::Rect]
    $pins mergeInit
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            $pins merge [$iterm getBBox]
        }
    }
    set side ""
    if {[$pins dx] < [$pins dy]} {
        set side [expr {[$pins xMin] - [$box xMin] < [$box xMax] - [$pins xMax] ? "west" : "east"}]
    } else {
        set side [expr {[$pins yMin] - [$box yMin] < [$box yMax] - [$pins yMax] ? "south" : "north"}]
    }
    set room [dict create \
        west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]]
    set facing [dict get $room $side]
    result "  [$inst getName]" "[$inst getOrient], pins $side"
    if {[microns $facing] < $channel_least} {
        fail "[$inst getName] ([$inst getOrient]) has its pins on the $side edge, not facing the logic"
    }
}

# CHAINS
# Each chain runs from scan_in through SI and QN pins to scan_out, through
# any buffers or inverters that the stitch or repair has put between them
# (repair also uses the clock inverters there).
# Together the chains hold every scan flop once.
proc next_in_chain {net depth} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [list flop [$iterm getInst]]
        }
    }
    if {$depth == 0} {
        return {}
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKBUF|CKINV|HB)} [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                set found [next_in_chain $out [expr {$depth - 1}]]
                if {[llength $found]} {
                    return $found
                }
            }
        }
    }
    return {}
}

# Whether a net reaches the port, through buffers that repair has added.
proc reaches_port {net port depth} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    if {$depth == 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKBUF|CKINV|HB)} [[$inst getMaster] getName]]} {
            if {[reaches_port [[$inst findITerm Y] getNet] $port [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set seen 0
set lengths {}
set by_clock {}
foreach chain $chain_ports clock $chain_clocks {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set ended 0
    while {$length <= $scan_flops} {
        lassign [next_in_chain $net 12] kind inst
        if {$kind eq "flop"} {
            incr length
            set net [[$inst findITerm QN] getNet]
            continue
        }
        set ended [reaches_port $net "scan_out\[$chain\]" 12]
        break
    }
    lappend lengths $length
    dict lappend by_clock $clock $length
    incr seen $length
    if {!$ended} {
        fail "chain $chain does not reach scan_out\[$chain\] after $length flops"
    }
}
result chains "[llength $lengths] chains of $lengths flops, $scan_flops scan flops"
if {$seen != $scan_flops} {
    fail "the chains hold $seen of $scan_flops scan flops"
}
if {[llength $chain_ports] != 4} {
    fail "[llength $chain_ports] chains, not 4"
}
dict for {clock clock_lengths} $by_clock {
    if {[tcl::mathfunc::max {*}$clock_lengths] - [tcl::mathfunc::min {*}$clock_lengths] > 1} {
        fail "the chains on $clock, of $clock_lengths flops, are not balanced"
    }
}

# ROUTING LAYERS
# Pins stay at or below the signals' top layer, and the grid at or below the
# supplies' top layer of the settings.
set top_layer [lindex [split $signal_layers -] end]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach pin_box [$pin getBoxes] {
            set layer [$pin_box getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                fail "pin [$bterm getName] is on [$layer getName], above $top_layer"
            }
        }
    }
}
set grid_layers {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set layer [$wire getTechLayer]
            if {[$layer getType] eq "ROUTING"} {
                dict set grid_layers [$layer getName] [$layer getRoutingLevel]
            }
        }
    }
}
set grid_top [tcl::mathfunc::max {*}[dict values $grid_layers]]
result "routing layers" "signals $signal_layers, grid [lsort [dict keys $grid_layers]]"
if {$grid_top > [[$tech findLayer $supply_top_layer] getRoutingLevel]} {
    fail "the grid reaches above $supply_top_layer"
}

# VERDICT
foreach line $results {
    puts "check floorplan: $line"
}
foreach failure $failures {
    puts "check floorplan: FAIL $failure"
}
if {[llength $failures]} {
    error "check floorplan: [llength $failures] failures"
}
puts "check floorplan: PASS"
