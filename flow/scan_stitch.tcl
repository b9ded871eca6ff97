source flow/open.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl

set db [ord::get_db]
set block [ord::get_db_block]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
    global block
    [$block findBTerm $name] getNet
}

# Halves a list of {x y item} along its longer side until each part holds
# at most limit items.
proc split_by_place {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    concat [split_by_place [lrange $sorted 0 $half-1] $limit] [split_by_place [lrange $sorted $half end] $limit]
}

# The clock port behind a clock pin, through buffers and clock gates.
proc clock_root {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# CHAINS
# Each clock has the chains that the settings give it, so that no chain
# crosses clocks. Its flops are cut into equal bands from south to north, one
# band a chain, and each band is walked in strips, east on even strips and
# west on odd ones. An even number of strips starts and ends each chain at
# the west edge, where its ports are.
set by_clock {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
        dict lappend by_clock [clock_root [$inst findITerm CLK]] [list {*}[centre $inst] $inst]
    }
}
foreach clock [dict keys $by_clock] {
    if {$clock ni $chain_clocks} {
        error "scan stitch: [llength [dict get $by_clock $clock]] flops on clock '$clock' have no chain"
    }
}

set strips 8
foreach chain $chain_ports clock $chain_clocks {
    set share [lsearch -all $chain_clocks $clock]
    set place [lsearch $share [lsearch $chain_ports $chain]]
    set flops [lsort -integer -index 1 [dict get $by_clock $clock]]
    set count [llength $flops]
    set ways [llength $share]
    set band [lrange $flops [expr {$place * $count / $ways}] [expr {($place + 1) * $count / $ways - 1}]]
    set size [llength $band]
    if {$size == 0} {
        error "scan stitch: chain $chain on $clock has no flops"
    }
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set part [lrange $band [expr {$strip * $size / $strips}] [expr {($strip + 1) * $size / $strips - 1}]]
        set part [lsort -integer -index 0 $part]
        if {$strip % 2} {
            set part [lreverse $part]
        }
        lappend order {*}$part
    }

    # scan_in feeds the first flop, each flop's QN the next SI
    set previous [port_net "scan_in\[$chain\]"]
    foreach item $order {
        set inst [lindex $item 2]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
            $output connect $net
        }
        set previous [$output getNet]
    }

    # The port's tie is replaced by a buffer from the last flop.
    set out_net [port_net "scan_out\[$chain\]"]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set old [$iterm getInst]
            foreach pin [$old getITerms] {
                if {[$pin getSigType] ni {POWER GROUND}} {
                    $pin disconnect
                }
            }
            odb::dbInst_destroy $old
        }
    }
    set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    set last [lindex $order end 2]
    $buffer setLocation {*}[centre $last]
    $buffer setPlacementStatus PLACED
    puts "scan stitch: chain $chain on $clock has [llength $order] flops"
}

# Tie cells left without loads go.
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
                incr loads [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
            }
        }
        if {$loads == 0} {
            odb::dbInst_destroy $inst
        }
    }
}

# SCAN ENABLE TREE
# Loads are grouped by place, each group behind a buffer at its centre, and
# the buffers again, until the port drives few enough.
set items {}
set enable [port_net scan_en]
foreach iterm [$enable getITerms] {
    lappend items [list {*}[centre [$iterm getInst]] $iterm]
}
set level 0
while {[llength $items] > $scan_leaf_loads} {
    set next {}
    set index 0
    foreach group [split_by_place $items $scan_leaf_loads] {
        set name "scan_en_buffer_${level}_$index"
        set buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] $name]
        set net [odb::dbNet_create $block "scan_en_${level}_$index"]
        [$buffer findITerm Y] connect $net
        set x 0
        set y 0
        foreach item $group {
            lassign $item load_x load_y iterm
            $iterm disconnect
            $iterm connect $net
            incr x $load_x
            incr y $load_y
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend next [list $x $y [$buffer findITerm A]]
        incr index
    }
    foreach item $next {
        [lindex $item 2] connect $enable
    }
    puts "scan stitch: scan enable level $level has $index buffers"
    set items $next
    incr level
}
global_connect

save_stage scan_stitch
