set ::flow_sdc_later 1
source flow/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc microns {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

proc figure {name args} {
    puts "floorplan figure: [format %-16s $name] [join $args]"
}

# OUTLINE
figure die "[microns [$die dx]] x [microns [$die dy]] um"
figure core "[microns [$core dx]] x [microns [$core dy]] um, from ([microns [$core xMin]], [microns [$core yMin]])"
figure aspect [format "core %.3f, die %.3f" \
    [expr {double([$core dx]) / [$core dy]}] [expr {double([$die dx]) / [$die dy]}]]

# UTILIZATION
# Cells, taps and macros over the core; fill and decap cells are left out.
set used 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set used [expr {$used + $area}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
figure utilization [format "%.1f%% of %.1f um2 (macros %.1f um2, cells and taps %.1f um2)" \
    [expr {100 * $used / $core_area}] $core_area $macro_area [expr {$used - $macro_area}]]

# MACROS
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    figure macro "[$inst getName] [[$inst getMaster] getName] [$inst getOrient]\
        ([microns [$box xMin]], [microns [$box yMin]]) to ([microns [$box xMax]], [microns [$box yMax]])"
}

# CHANNELS
# Gaps between macros that face each other across a strip with no other
# macro in it, vertical and horizontal.
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc blocked {x0 y0 x1 y1 skip} {
    foreach box $::boxes {
        lassign $box name bx0 by0 bx1 by1
        if {$name in $skip} {
            continue
        }
        if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
            return 1
        }
    }
    return 0
}
foreach a $boxes {
    foreach b $boxes {
        lassign $a a_name ax0 ay0 ax1 ay1
        lassign $b b_name bx0 by0 bx1 by1
        set x0 [expr {max($ax0, $bx0)}]
        set x1 [expr {min($ax1, $bx1)}]
        if {$by0 > $ay1 && $x1 > $x0 && ![blocked $x0 $ay1 $x1 $by0 [list $a_name $b_name]]} {
            figure channel "vertical [microns [expr {$by0 - $ay1}]] um, $a_name below $b_name, over [microns [expr {$x1 - $x0}]] um"
        }
        set y0 [expr {max($ay0, $by0)}]
        set y1 [expr {min($ay1, $by1)}]
        if {$bx0 > $ax1 && $y1 > $y0 && ![blocked $ax1 $y0 $bx0 $y1 [list $a_name $b_name]]} {
            figure channel "horizontal [microns [expr {$bx0 - $ax1}]] um, $a_name west of $b_name, over [microns [expr {$y1 - $y0}]] um"
        }
    }
}

# PINS
# Signal ports by edge, with their layers and the span that they take.
set edges {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    if {[$box xMin] == [$die xMin]} {
        set edge west
        set along [list [$box yMin] [$box yMax]]
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set along [list [$box yMin] [$box yMax]]
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
        set along [list [$box xMin] [$box xMax]]
    } else {
        set edge south
        set along [list [$box xMin] [$box xMax]]
    }
    dict lappend edges $edge [list {*}$along [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]]
}
dict for {edge pins} $edges {
    set low [tcl::mathfunc::min {*}[lmap pin $pins { lindex $pin 0 }]]
    set high [tcl::mathfunc::max {*}[lmap pin $pins { lindex $pin 1 }]]
    set layers [lsort -unique [lmap pin $pins { [lindex $pin 2] getName }]]
    figure pins "$edge [llength $pins] ports on $layers, from [microns $low] to [microns $high] um"
}
set clock [[$block findBTerm clk] getBBox]
figure clock "clk at ([microns [expr {([$clock xMin] + [$clock xMax]) / 2}]], [microns [expr {([$clock yMin] + [$clock yMax]) / 2}]]) um"

# POWER GRID
# Straps of each supply net by layer: count, width and the most common pitch
# between neighbours of the same net and direction.
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set straps {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getWireShapeType] ne "STRIPE"} {
                continue
            }
            set layer [[$wire getTechLayer] getName]
            if {[$wire getDX] < [$wire getDY]} {
                dict lappend straps "$layer vertical" [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire getDX]]
            } else {
                dict lappend straps "$layer horizontal" [list [expr {([$wire yMin] + [$wire yMax]) / 2}] [$wire getDY]]
            }
        }
    }
    foreach key [lsort [dict keys $straps]] {
        set lines [lsort -integer -unique [lmap strap [dict get $straps $key] { lindex $strap 0 }]]
        set widths [lsort -unique [lmap strap [dict get $straps $key] { microns [lindex $strap 1] }]]
        set steps {}
        foreach left [lrange $lines 0 end-1] right [lrange $lines 1 end] {
            dict incr steps [microns [expr {$right - $left}]]
        }
        set pitch -
        if {[dict size $steps]} {
            set pitch [lindex [lsort -stride 2 -index 1 -integer -decreasing $steps] 0]
        }
        figure grid "[$net getName] $key: [llength $lines] straps [join $widths /] um wide, pitch $pitch um"
    }
}
