source flow/eco1/layout_open.tcl

set frozen [frozen_cells]
set new [new_cells $frozen]
set removed 0
dict for {name fields} $frozen {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
set unplaced 0
foreach inst $new {
    if {[$inst getPlacementStatus] eq "NONE"} {
        incr unplaced
    }
}
puts "eco: [llength $new] new cells ($unplaced unplaced), $removed frozen cells removed"
if {[llength $new] == 0} {
    error "place: the netlist has no new cells"
}

# SEED PLACES
# Each new cell starts at the mean place of the cells that share its nets,
# repeated until the new cells settle between their frozen neighbours.
# Clock nets and large nets pull nothing.
set neighbours [dict create]
set seeds [dict create]
foreach inst $new {
    set name [$inst getName]
    set others {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![signal_net $net] || [llength [clock_loads $net]] > 0} {
            continue
        }
        set pins [$net getITerms]
        if {[llength $pins] > $seed_fanout} {
            continue
        }
        foreach pin $pins {
            set other [$pin getInst]
            if {$other ne $inst} {
                lappend others [$other getName]
            }
        }
    }
    dict set neighbours $name $others
}
set fixed [dict create]
dict for {name others} $neighbours {
    foreach other $others {
        if {![dict exists $neighbours $other] && ![dict exists $fixed $other]} {
            dict set fixed $other [centre [$block findInst $other]]
        }
    }
}
for {set round 0} {$round < $seed_rounds} {incr round} {
    set next [dict create]
    dict for {name others} $neighbours {
        set x 0.0
        set y 0.0
        set count 0
        foreach other $others {
            if {[dict exists $fixed $other]} {
                lassign [dict get $fixed $other] ox oy
            } elseif {[dict exists $seeds $other]} {
                lassign [dict get $seeds $other] ox oy
            } else {
                continue
            }
            set x [expr {$x + $ox}]
            set y [expr {$y + $oy}]
            incr count
        }
        if {$count > 0} {
            dict set next $name [list [expr {$x / $count}] [expr {$y / $count}]]
        }
    }
    set seeds $next
}

# UNITS
# A unit's place is the median of its frozen registers. New registers keep
# their unit in their names, and the other new cells take the unit of the
# registers and new cells they share nets with. What is left goes to the
# unit nearest to its seed.
proc median {values} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

set unit_spans [dict create]
foreach unit $eco_units {
    set ys {}
    foreach inst [$block getInsts] {
        if {[string match "$unit.*" [$inst getName]] && [[$inst getMaster] isSequential] && [dict exists $frozen [$inst getName]]} {
            lappend ys [lindex [centre $inst] 1]
        }
    }
    if {[llength $ys] == 0} {
        error "place: no registers of $unit"
    }
    set ys [lsort -real $ys]
    set low [lindex $ys [expr {[llength $ys] / 10}]]
    set high [lindex $ys [expr {9 * [llength $ys] / 10}]]
    dict set unit_spans $unit [list $low [median $ys] $high]
    puts [format "eco: %s has %d registers, 80%% of them from y %.1f to %.1f um, median %.1f um" $unit [llength $ys] \
              [expr {$low / double($dbu)}] [expr {$high / double($dbu)}] [expr {[median $ys] / double($dbu)}]]
}

set labels [dict create]
foreach inst $new {
    foreach unit $eco_units {
        if {[string first "$unit." [$inst getName]] >= 0} {
            dict set labels [$inst getName] $unit
        }
    }
}
set named [dict size $labels]
foreach inst [$block getInsts] {
    if {[dict exists $frozen [$inst getName]] && [[$inst getMaster] isSequential]} {
        foreach unit $eco_units {
            if {[string match "$unit.*" [$inst getName]]} {
                dict set labels [$inst getName] $unit
            }
        }
    }
}
for {set round 0} {$round < $seed_rounds} {incr round} {
    set next $labels
    dict for {name others} $neighbours {
        if {[dict exists $labels $name]} {
            continue
        }
        set votes [dict create]
        foreach other $others {
            if {[dict exists $labels $other]} {
                dict incr votes [dict get $labels $other]
            }
        }
        if {[dict size $votes] > 0} {
            dict set next $name [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        }
    }
    set labels $next
}
set unit_cells [dict create]
set by_place 0
foreach inst $new {
    set name [$inst getName]
    if {![dict exists $seeds $name]} {
        set core [$block getCoreArea]
        dict set seeds $name [list [expr {([$core xMin] + [$core xMax]) / 2}] [lindex [dict get $unit_spans [lindex $eco_units 0]] 1]]
    }
    if {[dict exists $labels $name]} {
        set unit [dict get $labels $name]
    } else {
        set y [lindex [dict get $seeds $name] 1]
        set unit ""
        foreach candidate $eco_units {
            set distance [expr {abs($y - [lindex [dict get $unit_spans $candidate] 1])}]
            if {$unit eq "" || $distance < $best_distance} {
                set unit $candidate
                set best_distance $distance
            }
        }
        incr by_place
    }
    dict lappend unit_cells $unit $inst
}
puts "eco: $named new cells named by unit, [expr {[llength $new] - $named - $by_place}] joined by nets, $by_place by place"

# ROWS
# Each row's sites, and the width that frozen cells other than filler take.
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set rows_at [dict create]
set row_used [dict create]
set row_taken [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] $row
    dict set row_used [$row getName] 0
}
proc row_of {x y} {
    global rows_at
    if {![dict exists $rows_at $y]} {
        return ""
    }
    foreach row [dict get $rows_at $y] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax]} {
            return $row
        }
    }
    return ""
}
proc filler {inst} {
    global filler_masters
    set master [[$inst getMaster] getName]
    foreach pattern $filler_masters {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock] || [filler $inst]} {
        continue
    }
    lassign [$inst getLocation] x y
    set row [row_of $x $y]
    if {$row ne ""} {
        dict incr row_used [$row getName] [[$inst getMaster] getWidth]
        dict lappend row_taken [$row getName] [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
    }
}

# The gaps that filler holds in a row, as {left right} in database units.
proc row_gaps {row} {
    global row_taken
    set box [$row getBBox]
    set taken [expr {[dict exists $row_taken [$row getName]] ? [dict get $row_taken [$row getName]] : {}}]
    set gaps {}
    set from [$box xMin]
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span left right
        if {$left > $from} {
            lappend gaps [list $from $left]
        }
        set from [expr {max($from, $right)}]
    }
    if {[$box xMax] > $from} {
        lappend gaps [list $from [$box xMax]]
    }
    return $gaps
}

# Room of a row: what its sites hold at the row density beyond the frozen
# cells, none where less than the least share is free.
set room [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set used [dict get $row_used [$row getName]]
    set share [expr {int($eco_row_density * $width) - $used}]
    if {$width - $used >= $eco_row_least_room * $width && $share > 0} {
        dict set room [$row getName] $share
    } else {
        dict set room [$row getName] 0
    }
}
set levels [lsort -integer [dict keys $rows_at]]
set room_start $room

# ECO ROWS
# Each unit, the largest first, takes one band of whole spine rows. Its
# centre is the median seed of the unit's new cells, kept within the span of
# the unit's registers. Of the bands whose room holds the new cells, the one
# whose room lies nearest to that centre on average wins.
set unit_order [lsort -decreasing -integer -index 1 [lmap unit [dict keys $unit_cells] {
    set width 0
    foreach inst [dict get $unit_cells $unit] {
        incr width [[$inst getMaster] getWidth]
    }
    list $unit $width
}]]
set bands [dict create]
foreach item $unit_order {
    lassign $item unit demand
    lassign [dict get $unit_spans $unit] low middle high
    set cy [median [lmap inst [dict get $unit_cells $unit] {lindex [dict get $seeds [$inst getName]] 1}]]
    set cy [expr {max($low, min($high, $cy))}]
    set demand [expr {int($demand * 1.02)}]

    set level_room {}
    foreach level $levels {
        set sum 0
        foreach row [dict get $rows_at $level] {
            incr sum [dict get $room [$row getName]]
        }
        lappend level_room $sum
    }
    set best ""
    set count [llength $levels]
    for {set first 0} {$first < $count} {incr first} {
        set held 0
        set moment 0.0
        for {set last $first} {$last < $count && $held < $demand} {incr last} {
            set share [lindex $level_room $last]
            incr held $share
            set moment [expr {$moment + $share * abs([lindex $levels $last] + $row_height / 2.0 - $cy)}]
        }
        if {$held < $demand} {
            break
        }
        set cost [expr {$moment / $held}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $first [expr {$last - 1}]]
        }
    }
    if {$best eq ""} {
        error "place: no band of rows holds the [expr {$demand / double($dbu)}] um of new cells of $unit"
    }
    lassign $best cost first last
    set taken {}
    for {set index $first} {$index <= $last} {incr index} {
        lappend taken $index
    }
    dict set bands $unit [list $cy $taken]
    # The band's room is taken here, so that a later unit's band lies beside it.
    foreach level [lrange $levels $first $last] {
        foreach row [dict get $rows_at $level] {
            dict set room [$row getName] 0
        }
    }
}
set room $room_start

# Each cell, nearest to its group's centre first, takes the free site
# nearest to its seed in a row of its group's levels that has room, so that
# it stands legal. Room lost to the ends of gaps is made up by the level
# next to the group's levels that lies nearest to the cell.
proc fill_rows {seeds groups} {
    global rows_at levels room room_start gaps eco_rows placed_in row_height
    set room $room_start
    set gaps [dict create]
    set placed_in [dict create]
    set filled {}
    foreach group $groups {
        lassign $group unit cells cy taken
        set unit_rows {}
        foreach index $taken {
            foreach row [dict get $rows_at [lindex $levels $index]] {
                if {[dict get $room [$row getName]] > 0} {
                    lappend unit_rows $row
                    dict set eco_rows [$row getName] $row
                    dict set gaps [$row getName] [row_gaps $row]
                }
            }
        }
        set order [lsort -real -index 0 [lmap inst $cells {
            list [expr {abs([lindex [dict get $seeds [$inst getName]] 1] - $cy)}] $inst
        }]]
        foreach pair $order {
            set inst [lindex $pair 1]
            lassign [dict get $seeds [$inst getName]] x y
            set width [[$inst getMaster] getWidth]
            set best ""
            while {$best eq ""} {
                foreach row $unit_rows {
                    set name [$row getName]
                    if {[dict get $room $name] < $width} {
                        continue
                    }
                    set box [$row getBBox]
                    set dy [expr {abs([$box yMin] + $row_height / 2 - $y)}]
                    if {$best ne "" && $dy >= $best_distance} {
                        continue
                    }
                    set site [[$row getSite] getWidth]
                    set index 0
                    foreach gap [dict get $gaps $name] {
                        lassign $gap left right
                        if {$right - $left >= $width} {
                            set at [expr {min($right - $width, max($left, round($x - $width / 2.0)))}]
                            set at [expr {[$box xMin] + ($at - [$box xMin]) / $site * $site}]
                            if {$at < $left} {
                                incr at $site
                            }
                            if {$at + $width <= $right} {
                                set distance [expr {$dy + abs($at + $width / 2.0 - $x)}]
                                if {$best eq "" || $distance < $best_distance} {
                                    set best [list $row $index $at]
                                    set best_distance $distance
                                }
                            }
                        }
                        incr index
                    }
                }
                if {$best ne ""} {
                    break
                }
                set next ""
                foreach index $taken {
                    foreach side [list [expr {$index - 1}] [expr {$index + 1}]] {
                        if {$side >= 0 && $side < [llength $levels] && $side ni $taken
                            && ($next eq "" || abs([lindex $levels $side] - $y) < abs([lindex $levels $next] - $y))} {
                            set next $side
                        }
                    }
                }
                if {$next eq ""} {
                    error "place: no row has room left for [$inst getName] of $unit"
                }
                lappend taken $next
                foreach row [dict get $rows_at [lindex $levels $next]] {
                    if {[dict get $room [$row getName]] > 0} {
                        lappend unit_rows $row
                        dict set eco_rows [$row getName] $row
                        dict set gaps [$row getName] [row_gaps $row]
                    }
                }
            }
            lassign $best row index at
            set name [$row getName]
            lassign [lindex [dict get $gaps $name] $index] left right
            set pieces {}
            if {$at > $left} {
                lappend pieces [list $left $at]
            }
            if {$right > $at + $width} {
                lappend pieces [list [expr {$at + $width}] $right]
            }
            dict set gaps $name [lreplace [dict get $gaps $name] $index $index {*}$pieces]
            dict incr room $name -$width
            dict incr placed_in $name $width
            $inst setLocation $at [[$row getBBox] yMin]
            $inst setOrient [$row getOrient]
            $inst setPlacementStatus PLACED
        }
        lappend filled [list $unit $cells $cy [lsort -integer $taken]]
    }
    return $filled
}

# FILLER
# Filler goes only from the ECO's rows.
set filler_count [dict create]
set filler_width [dict create]
proc clear_rows {} {
    global block eco_rows filler_count filler_width frozen
    foreach inst [$block getInsts] {
        if {![filler $inst]} {
            continue
        }
        lassign [$inst getLocation] x y
        set row [row_of $x $y]
        if {$row ne "" && [dict exists $eco_rows [$row getName]]} {
            dict incr filler_count [$row getName]
            dict incr filler_width [$row getName] [[$inst getMaster] getWidth]
            dict unset frozen [$inst getName]
            odb::dbInst_destroy $inst
        }
    }
}

# PLACEMENT
# A first fill from the seeds opens each unit's band. The placer then moves
# the new cells for short wires over the free sites of the ECO rows, where
# every frozen cell, and the filler of the other rows, all locked, leave it
# room. Its places are the seeds of a second fill over all rows from the
# lowest band to the highest, which holds each row to the row density
# again, so that cells that join two units may stand between them.
set eco_rows [dict create]
set groups [lmap item $unit_order {
    set unit [lindex $item 0]
    list $unit [dict get $unit_cells $unit] {*}[dict get $bands $unit]
}]
set groups [fill_rows $seeds $groups]
clear_rows
lock_frozen $frozen
global_placement -incremental -skip_io
release_frozen $frozen
set spread [dict create]
foreach inst $new {
    dict set spread [$inst getName] [centre $inst]
}
set all [lsort -integer -unique [concat {*}[lmap group $groups {lindex $group 3}]]]
set taken {}
for {set index [lindex $all 0]} {$index <= [lindex $all end]} {incr index} {
    lappend taken $index
}
set middle [median [lmap inst $new {lindex [dict get $spread [$inst getName]] 1}]]
set groups [fill_rows $spread [list [list all $new $middle $taken]]]
clear_rows
legalize $frozen
foreach item $unit_order {
    lassign [dict get $bands [lindex $item 0]] cy taken
    puts [format "eco: %s band from y %.2f to %.2f um (centre %.1f um) for %d new cells, %.1f um2" [lindex $item 0] \
              [expr {[lindex $levels [lindex $taken 0]] / double($dbu)}] \
              [expr {[lindex $levels [lindex $taken end]] / double($dbu)}] [expr {$cy / double($dbu)}] \
              [llength [dict get $unit_cells [lindex $item 0]]] [expr {[lindex $item 1] * $row_height / double($dbu * $dbu)}]]
}

# ROW RECORD
set channel [open $out/eco_rows.txt w]
puts $channel "# ECO rows of the remote map, chosen by the layout stage from the placed units and free sites"
puts $channel [format "%-12s %8s %9s %9s %7s %8s %9s %7s %8s" row y_um x0_um x1_um used_% fillers filler_um2 new_um2 after_%]
set total_count 0
set total_width 0
set rows_sorted [lsort -integer -index 1 [lmap name [dict keys $eco_rows] {
    list $name [[[dict get $eco_rows $name] getBBox] yMin] [[[dict get $eco_rows $name] getBBox] xMin]
}]]
foreach item $rows_sorted {
    set name [lindex $item 0]
    set row [dict get $eco_rows $name]
    set box [$row getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set count [expr {[dict exists $filler_count $name] ? [dict get $filler_count $name] : 0}]
    set filled [expr {[dict exists $filler_width $name] ? [dict get $filler_width $name] : 0}]
    set added [expr {[dict exists $placed_in $name] ? [dict get $placed_in $name] : 0}]
    set used [dict get $row_used $name]
    incr total_count $count
    incr total_width $filled
    puts $channel [format "%-12s %8.3f %9.3f %9.3f %7.1f %8d %9.2f %7.2f %8.1f" $name \
                       [expr {[$box yMin] / double($dbu)}] [expr {[$box xMin] / double($dbu)}] \
                       [expr {[$box xMax] / double($dbu)}] [expr {100.0 * $used / $width}] $count \
                       [expr {$filled * $row_height / double($dbu * $dbu)}] \
                       [expr {$added * $row_height / double($dbu * $dbu)}] [expr {100.0 * ($used + $added) / $width}]]
}
close $channel
set ys [lmap item $rows_sorted {expr {[lindex $item 1] / double($dbu)}}]
puts [format "eco rows: %d rows from y %.2f to %.2f um, %d fillers removed (%.1f um2), list in eco_rows.txt" \
          [dict size $eco_rows] [lindex $ys 0] [lindex $ys end] $total_count \
          [expr {$total_width * $row_height / double($dbu * $dbu)}]]

check_placement
write_new_cells $frozen netlist
save_stage place
