source flow/open.tcl
source flow/tile/settings.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054

proc snap {value step} {
    expr {round($value / $step) * $step}
}

# MACROS
# Banks by master, each with its index from its name; page buffers by master,
# in name order.
set banks {}
set buffers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "bfs_bank"} {
        if {![regexp {bank\D*(\d+)} [string map {\\ {}} [$inst getName]] -> index]} {
            error "floorplan: bank [$inst getName] has no index"
        }
        dict set banks $index $inst
    } elseif {[string match fakeram7_64x256 $master]} {
        lappend buffers $inst
    }
}
set buffers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $buffers]
if {[dict size $banks] != 2 * $pairs || [llength $buffers] != 2} {
    error "floorplan: found [dict size $banks] banks and [llength $buffers] page buffers"
}
set bank_master [[dict get $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set buffer_master [[lindex $buffers 0] getMaster]
set buffer_width [expr {double([$buffer_master getWidth]) / $dbu}]
set buffer_height [expr {double([$buffer_master getHeight]) / $dbu}]

# UNITS
source flow/tile/units.tcl
set units [top_cell_units $block]

# SPINE
# The spine is as planned unless the top's own cells, at their scan twins'
# size, would fill its rows past the settings' utilization and the settings
# let it widen. It then widens, and the page buffer column's side strips
# count once they are wide enough to hold tapped rows.
set db [ord::get_db]
set cell_area 0.0
set crossbar_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set name [$master getName]
    if {[dict exists $scan_twins $name]} {
        set master [$db findMaster [dict get $scan_twins $name]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[dict get $units [$inst getName]] eq $crossbar_unit} {
        set crossbar_area [expr {$crossbar_area + $area}]
    }
}
# The banks' pins are snapped onto the M4 tracks, which can lift each bank
# by up to a track pitch.
set pin_pitch [expr {double([[[$db getTech] findLayer M4] getPitch]) / $dbu}]
set core_height [expr {ceil(($pairs * ($bank_height + $pin_pitch) + ($pairs - 1) * $bank_channel) / $row_height) * $row_height}]
set column_height [expr {2 * $buffer_height + $buffer_gap + 2 * $macro_halo}]
set spine [snap $spine_width $site_width]
while 1 {
    set rows_area [expr {$spine * $core_height}]
    if {$spine - $buffer_width < 2 * ($channel_least + $macro_halo)} {
        set rows_area [expr {$rows_area - $spine * $column_height}]
    } else {
        set rows_area [expr {$rows_area - ($buffer_width + 2 * $macro_halo) * $column_height}]
    }
    if {$cell_area <= $spine_utilization * $rows_area || !$spine_widens} {
        break
    }
    set spine [expr {$spine + 10 * $site_width}]
}
puts [format "floorplan: top cells %.1f um2, spine %.2f um (planned %.2f), rows %.1f um2, %.1f%% used" \
          $cell_area $spine $spine_width $rows_area [expr {100 * $cell_area / $rows_area}]]

# DIE
# Two columns of banks with the spine between them, four pairs high.
set core_width [snap [expr {2 * $bank_width + $spine}] $site_width]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set left $core_margin
set right [expr {$core_margin + $core_width}]
set top [expr {$core_margin + $core_height}]
set spine_left [expr {$left + $bank_width}]
set spine_right [expr {$right - $bank_width}]
puts [format "floorplan: die %.3f x %.3f um, %.0f um2, spine %.3f um, banks %.3f x %.3f um" \
          $die_width $die_height [expr {$die_width * $die_height}] [expr {$spine_right - $spine_left}] \
          $bank_width $bank_height]

# BANKS
# Pair p holds banks 2p (west, mirrored) and 2p + 1 (east), pair 0 at the
# north edge. The mirrored copy turns its spine-facing west edge east. The
# pairs are stacked from the south, each on the one below as it was snapped.
set y $core_margin
for {set pair [expr {$pairs - 1}]} {$pair >= 0} {incr pair -1} {
    set west [dict get $banks [expr {2 * $pair}]]
    place_macro -macro_name [$west getName] -location [list $left $y] -orientation MY
    place_macro -macro_name [[dict get $banks [expr {2 * $pair + 1}]] getName] \
        -location [list $spine_right $y] -orientation R0
    set y [expr {double([[$west getBBox] yMax]) / $dbu + $bank_channel}]
}
if {$y - $bank_channel > $top + 1e-6} {
    error [format "floorplan: the banks reach %.3f um, over the core's top at %.3f um" [expr {$y - $bank_channel}] $top]
}

# CROSSBAR
# Its cells are held to a band across the spine, centred on the banks'
# crossbar pins, so that every bank's buses reach it alike. The band takes
# the crossbar's cells at the spine's utilization. Its earlier region held
# only the registers, which kept their logic out and packed it along the
# edges.
set pin_sum 0.0
set pin_count 0
foreach bank [dict values $banks] {
    foreach iterm [$bank getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] isBlock]} {
                continue
            }
            if {[dict get $units [[$other getInst] getName]] eq $crossbar_unit} {
                set box [$iterm getBBox]
                set pin_sum [expr {$pin_sum + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                incr pin_count
                break
            }
        }
    }
}
if {$pin_count == 0} {
    error "floorplan: no bank pin reaches a crossbar cell"
}
set crossbar_y [expr {$pin_sum / $pin_count}]
set rows_width [expr {$spine - 2 * $macro_halo}]
set crossbar_height [snap [expr {$crossbar_area / ($rows_width * $spine_utilization)}] $row_height]
set crossbar_low [snap [expr {$crossbar_y - $crossbar_height / 2}] $row_height]
set crossbar_high [expr {$crossbar_low + $crossbar_height}]
set region [odb::dbRegion_create $block crossbar]
odb::dbBox_create $region [expr {round(($spine_left + $macro_halo) * $dbu)}] [expr {round($crossbar_low * $dbu)}] \
    [expr {round(($spine_right - $macro_halo) * $dbu)}] [expr {round($crossbar_high * $dbu)}]
set group [odb::dbGroup_create $region crossbar]
set members 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [dict get $units [$inst getName]] eq $crossbar_unit} {
        $group addInst $inst
        incr members
    }
}
puts [format "floorplan: crossbar %d cells, %.1f um2, band %.2f to %.2f um (bank pins' centre %.2f um)" \
          $members $crossbar_area $crossbar_low $crossbar_high $crossbar_y]

# PAGE BUFFERS
# Stacked and upright in the middle of the spine, pins east, from the
# crossbar's band towards the north edge, where the pages arrive. The strips
# on either side are routing channels for the banks' pins.
set buffer_x [expr {($spine_left + $spine_right - $buffer_width) / 2}]
set buffer_y [expr {$crossbar_high + $macro_halo}]
set north_room [expr {$top - $buffer_y - $column_height + $macro_halo}]
if {$north_room < $north_least} {
    error [format "floorplan: %.2f um of spine rows north of the page buffers, under %.2f" $north_room $north_least]
}
foreach buffer [lreverse $buffers] {
    place_macro -macro_name [$buffer getName] -location [list $buffer_x $buffer_y] -orientation MY
    set buffer_y [expr {$buffer_y + $buffer_height + $buffer_gap}]
}
puts [format "floorplan: page buffers from %.2f um, %.2f um of rows north of them" \
          [expr {$crossbar_high + $macro_halo}] $north_room]

# KEEP-OUTS
# Gaps beside macros narrower than a tapped row piece are blocked, so that no
# cell lands in a row without a tap, and so are the channels between stacked
# banks, which stay plain. All stay open for routing.
set boxes {}
foreach inst [concat [dict values $banks] $buffers] {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set least [expr {round($channel_least * $dbu)}]
set keepouts 0
foreach a $boxes {
    foreach b $boxes {
        lassign $a ax0 ay0 ax1 ay1
        lassign $b bx0 by0 bx1 by1
        set y0 [expr {max($ay0, $by0)}]
        set y1 [expr {min($ay1, $by1)}]
        if {$bx0 - $ax1 > 0 && $bx0 - $ax1 < $least && $y1 > $y0} {
            odb::dbBlockage_create $block $ax1 $y0 $bx0 $y1
            incr keepouts
        }

        # plain channel between stacked banks
        set x0 [expr {max($ax0, $bx0)}]
        set x1 [expr {min($ax1, $bx1)}]
        if {$ay0 - $by1 > 0 && $ay0 - $by1 < $least && $x1 > $x0} {
            odb::dbBlockage_create $block $x0 $by1 $x1 $ay0
            incr keepouts
        }
    }
}
puts "floorplan: $keepouts channel keep-outs"

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $row_halo_y -row_min_width $channel_least

# PINS
# The router ports, AXI4-Lite, clocks and resets enter the north edge, the
# remote ports and scan the south edge, each in a band over the spine. The
# clock sits at the middle of the north edge. A level whose settings name a
# pin file takes every pin from it instead, as an earlier layout placed it.
proc place_pins_from {file} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set count 0
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        lassign $line name layer_name x1 y1 x2 y2
        set bterm [$block findBTerm $name]
        set layer [$tech findLayer $layer_name]
        if {$bterm eq "NULL" || $layer eq "NULL"} {
            error "floorplan: no port or layer for '$line' in $file"
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer $x1 $y1 $x2 $y2
        $pin setPlacementStatus PLACED
        incr count
    }
    close $channel
    foreach bterm [$block getBTerms] {
        if {[llength [$bterm getBPins]] == 0} {
            error "floorplan: port [$bterm getName] has no pin in $file"
        }
    }
    puts "floorplan: $count pins from $file"
}

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        set name [get_full_name $port]
        if {$name ne "clk"} {
            lappend names $name
        }
    }
    return $names
}

if {$pin_file ne ""} {
    place_pins_from $pin_file
} else {
    set middle [expr {$die_width / 2}]
    set band_low [expr {$middle - $pin_band / 2}]
    set band_high [expr {$middle + $pin_band / 2}]
    place_pin -pin_name clk -layer M5 -location [list $middle $die_height] -force_to_die_boundary
    set_io_pin_constraint -pin_names [port_names $north_ports] -region top:$band_low-$band_high
    set_io_pin_constraint -pin_names [port_names $south_ports] -region bottom:$band_low-$band_high
    place_pins -hor_layers M4 -ver_layers $pin_layers -exclude left:* -exclude right:*
}

save_stage floorplan
