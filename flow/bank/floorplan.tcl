source flow/open.tcl
source flow/bank/settings.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc master_area {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

# AREA
# Flops count at the size of their scan twins, which replace them next.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        lappend macros $inst
        continue
    }
    set name [$master getName]
    if {[dict exists $scan_twins $name]} {
        set master [$db findMaster [dict get $scan_twins $name]]
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# Taps: endcaps at both ends of each row and a tap every other tap distance.
set tap_master [$db findMaster $tap_cell]
set row_height 0.27
set site_width 0.054
set estimate [expr {($cell_area + $macro_area) / $utilization}]
set rows_estimate [expr {sqrt($estimate / $aspect) / $row_height}]
set per_row [expr {2 + sqrt($estimate * $aspect) / (2.0 * $tap_distance) + 1}]
set tap_area [expr {$rows_estimate * $per_row * [master_area $tap_master]}]

# CORE
set core_area [expr {($cell_area + $macro_area + $tap_area) / $utilization}]
set rows [expr {int(round(sqrt($core_area / $aspect) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(round($core_area / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, taps %.1f um2, core %.2f x %.2f um" \
          $cell_area $macro_area $tap_area $core_width $core_height]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# MACROS
# Every macro is found by its role, by its name without the netlist's
# escapes. Each must be found exactly once.
set role_of {}
foreach {role pattern} $macro_roles {
    set found {}
    foreach inst $macros {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: role $role matches [llength $found] macros ([lmap i $found {$i getName}])"
    }
    dict set role_of $role [lindex $found 0]
}
if {[dict size $role_of] != [llength $macros]} {
    error "floorplan: [llength $macros] macros, but [dict size $role_of] roles"
}

proc size_of {role} {
    global role_of dbu
    set master [[dict get $role_of $role] getMaster]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# The fakeram pins sit on the left edge of the unturned macro, on M4, which
# is horizontal. The router cannot reach them on a turned macro (the macro's
# own M4 rails end 48 nm behind each pin), so every macro stands unturned.
# The core is too low for two bitmaps in one column, so they stand staggered
# in four columns west of F: V0 and N0 on the north edge, V1 and N1 on the
# south edge, each with its pins facing the logic pocket below or above a
# neighbour. N0 is mirrored to face east, towards F, which stands on the far
# (east) edge. F and R, near the ports, face west.
set left $core_margin
set bottom $core_margin
set right [expr {$core_margin + $core_width}]
set top [expr {$core_margin + $core_height}]
lassign [size_of visited0] bitmap_width bitmap_height
lassign [size_of frontier] frontier_width frontier_height
lassign [size_of record] record_width record_height
set stagger [expr {($bitmap_width + $channel_least + 2 * $macro_halo) / 2 + 0.25}]
set frontier_x [expr {$right - $edge_gap - $frontier_width}]
set record_x [expr {$left + $record_gap}]
set first_x [expr {$frontier_x - 2 * $macro_halo - $bitmap_width - 3 * $stagger}]
if {$first_x + $stagger - $record_x - $record_width < $channel_least + 2 * $macro_halo} {
    error "floorplan: core width $core_width um holds no four bitmap columns between the record FIFO and the frontier"
}
if {$core_height < $bitmap_height + $macro_halo + $channel_least} {
    error "floorplan: core height $core_height um leaves no logic pocket beside a bitmap"
}

set high_y [expr {$top - $edge_gap - $bitmap_height}]
set low_y [expr {$bottom + $edge_gap}]
set middle_y [expr {($bottom + $top) / 2}]

set placements [list \
    visited0 $first_x $high_y R0 \
    visited1 [expr {$first_x + $stagger}] $low_y R0 \
    next0 [expr {$first_x + 2 * $stagger}] $high_y MY \
    next1 [expr {$first_x + 3 * $stagger}] $low_y R0 \
    frontier $frontier_x [expr {$middle_y - $frontier_height / 2}] R0 \
    record $record_x [expr {$middle_y - $record_height / 2}] R0]
foreach {role x y orientation} $placements {
    # place_macro moves each onto the tracks of its pins
    place_macro -macro_name [[dict get $role_of $role] getName] -location [list $x $y] -orientation $orientation
}

# MACRO PINS
# A via on a macro pin comes too near the ends of the macro's own M4 rails,
# and the router puts one there wherever an M5 track crosses the pin. Each
# macro therefore moves left, by less than an M5 pitch, until its pins lie
# midway between M5 tracks and are reached along M4 alone. One that
# place_macro snapped past the core edge moves back in by an M4 pitch.
foreach grid [$block getTrackGrids] {
    set name [[$grid getTechLayer] getName]
    if {$name eq "M5"} {
        set m5_tracks [$grid getGridX]
    } elseif {$name eq "M4"} {
        set m4_tracks [$grid getGridY]
    }
}
set m5_origin [lindex $m5_tracks 0]
set m5_pitch [expr {[lindex $m5_tracks 1] - $m5_origin}]
set m4_pitch [expr {[lindex $m4_tracks 1] - [lindex $m4_tracks 0]}]
set core_box [$block getCoreArea]
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} {
            set pin [$iterm getBBox]
            break
        }
    }
    set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set move [expr {($centre - $m5_origin - $m5_pitch / 2) % $m5_pitch}]
    set box [$inst getBBox]
    set move_y 0
    if {[$box yMax] > [$core_box yMax]} {
        set move_y [expr {-$m4_pitch}]
    } elseif {[$box yMin] < [$core_box yMin]} {
        set move_y $m4_pitch
    }
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - $move}] [expr {$y + $move_y}]
    $inst setPlacementStatus $status
}

# KEEP-OUTS
# A gap beside a macro that is narrower than a tapped row piece is blocked,
# so that no cell lands in a row without a tap.
set boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lappend boxes [list [expr {round(($left - $channel_least) * $dbu)}] [expr {round($bottom * $dbu)}] \
                    [expr {round($left * $dbu)}] [expr {round($top * $dbu)}]]
lappend boxes [list [expr {round($right * $dbu)}] [expr {round($bottom * $dbu)}] \
                    [expr {round(($right + $channel_least) * $dbu)}] [expr {round($top * $dbu)}]]
set least [expr {round($channel_least * $dbu)}]
set keepouts 0
foreach a $boxes {
    foreach b $boxes {
        lassign $a ax0 ay0 ax1 ay1
        lassign $b bx0 by0 bx1 by1
        set gap [expr {$bx0 - $ax1}]
        set y0 [expr {max($ay0, $by0)}]
        set y1 [expr {min($ay1, $by1)}]
        if {$gap > 0 && $gap < $least && $y1 > $y0} {
            odb::dbBlockage_create $block $ax1 $y0 $bx0 $y1
            incr keepouts
        }
    }
}
puts "floorplan: $keepouts channel keep-outs"

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $channel_least

# PINS
# The clock enters at the middle of the west edge, and the other ports share
# a band centred on it.
set middle [expr {$die_height / 2}]
place_pin -pin_name clk -layer $pin_layer -location [list 0 $middle] -force_to_die_boundary
set band_low [expr {$middle - $pin_band * $die_height / 2}]
set band_high [expr {$middle + $pin_band * $die_height / 2}]
place_pins -hor_layers $pin_layer -ver_layers M5 \
    -exclude top:* -exclude bottom:* -exclude right:* \
    -exclude left:0-$band_low -exclude left:$band_high-$die_height

save_stage floorplan
