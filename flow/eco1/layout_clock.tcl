source flow/eco1/layout_open.tcl

set frozen [frozen_cells]
set new [new_cells $frozen]
set buffer_master [$db findMaster $clock_buffer]

proc centre_of {pins} {
    set x 0
    set y 0
    foreach pin $pins {
        lassign [centre [$pin getInst]] px py
        incr x $px
        incr y $py
    }
    list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
}

# Halves a list of clock pins along the longer side of their spread until
# each part holds at most limit pins within span.
proc split_by_place {pins limit span} {
    set items [lmap pin $pins {list {*}[centre [$pin getInst]] $pin}]
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $pins] <= 1 || ([llength $pins] <= $limit && $width + $height <= $span)} {
        return [list $pins]
    }
    set sorted [lmap item [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items] {lindex $item 2}]
    set half [expr {[llength $sorted] / 2}]
    concat [split_by_place [lrange $sorted 0 $half-1] $limit $span] [split_by_place [lrange $sorted $half end] $limit $span]
}

proc clock_buffer_at {name x y out_net} {
    global block buffer_master
    set inst [odb::dbInst_create $block $buffer_master $name]
    [$inst findITerm Y] connect $out_net
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# FROZEN TREE
# New leaf buffers may hang on any net of the frozen clk tree below the
# trunk that the port reaches through buffers alone and that drives only
# buffers, so that no frozen leaf gets a new sink. The trunk's own buffers
# are the firm ones.
set clk_net [[$block findBTerm clk] getNet]
set feeders [dict create]
set reached [list $clk_net]
set seen [dict create]
while {[llength $reached] > 0} {
    set next {}
    foreach net $reached {
        set sinks 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [clock_pin $iterm]} {
                incr sinks
            }
            if {![$iterm isInputSignal] || [[$inst getMaster] getName] ne $clock_buffer || [dict exists $seen [$inst getName]]} {
                continue
            }
            dict set seen [$inst getName] 1
            set out_net [[$inst findITerm Y] getNet]
            if {$out_net ne "NULL"} {
                lappend next $out_net
            }
        }
        set source [driver $net]
        if {$source ne "" && $sinks == 0 && [[$source getInst] getPlacementStatus] ne "FIRM"} {
            dict set feeders [$net getName] [list {*}[centre [$source getInst]] $net]
        }
    }
    set reached $next
}
if {[dict size $feeders] == 0} {
    error "clock: the port clk reaches no tree net"
}
puts "clock: [dict size $feeders] nets of the frozen clk tree below the trunk"

# NEW SINKS
# New clock gates are the new cells whose output drives clock pins. The new
# sinks of the ungated clock hang on new nets that nothing drives yet.
set gates {}
set undriven [dict create]
foreach inst $new {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[$iterm isOutputSignal] && [llength [clock_loads $net]] > 0} {
            lappend gates $inst
        }
        if {[clock_pin $iterm] && [driver $net] eq "" && [llength [$net getBTerms]] == 0} {
            dict set undriven [$net getName] $net
        }
    }
}
puts "clock: [llength $gates] new clock gates, [dict size $undriven] undriven clock nets"

# LEAVES
# Each new gate stands at the centre of its flops, with a leaf buffer of its
# own beside it. The flops on the ungated clock go to new leaves of at most
# a frozen leaf's load and span, grouped by place, each buffer at its
# group's centre. Leaf inputs are joined to the tree below.
set groups {}
set tree_nets {}
set index 0
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set sinks [clock_loads $gated]
    lassign [centre_of $sinks] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set clock_in [$gate findITerm CLK]
    $clock_in disconnect
    set leaf_net [odb::dbNet_create $block "eco1_clk_gate_leaf_$index"]
    set leaf [clock_buffer_at "eco1_clk_gate_leaf_buffer_$index" $x $y $leaf_net]
    $clock_in connect $leaf_net
    lappend groups [list $leaf $gated $gate]
    if {[llength $sinks] > $leaf_loads} {
        lappend tree_nets [$gated getName]
        set master [[$gate getMaster] getName]
        if {[dict exists $gate_sizes $master]} {
            $gate swapMaster [$db findMaster [dict get $gate_sizes $master]]
        }
    }
    incr index
}

set index 0
dict for {name net} $undriven {
    set sinks [clock_loads $net]
    foreach group [split_by_place $sinks $leaf_loads [expr {$leaf_span * $dbu}]] {
        set leaf_net [odb::dbNet_create $block "eco1_clk_leaf_$index"]
        lassign [centre_of $group] x y
        set leaf [clock_buffer_at "eco1_clk_leaf_buffer_$index" $x $y $leaf_net]
        foreach pin $group {
            $pin disconnect
            $pin connect $leaf_net
        }
        lappend groups [list $leaf $leaf_net ""]
        incr index
    }
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

proc nearest_feeder {x y} {
    global feeders
    set best ""
    dict for {name item} $feeders {
        lassign $item fx fy net
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}
foreach group $groups {
    set leaf [lindex $group 0]
    [$leaf findITerm A] connect [nearest_feeder {*}[centre $leaf]]
}

# TREES BELOW GATES
# A gate with more flops than a leaf drives gets a tree of its own from the
# tree builder, to the frozen tree's slew aim in the builder's estimate.
# Such a gate takes the next size, as in the frozen tree.
eco_constraints
set_wire_rc -clock -layer $clock_wire_layer
lock_frozen $frozen
if {[llength $tree_nets] > 0} {
    clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_buffer -buf_list $clock_buffer \
        -max_slew $max_clock_slew
}

# A gate with a tree moves to the tree's first buffers, with its leaf
# buffer, so that the gate drives no long wire.
foreach group $groups {
    lassign $group leaf net gate
    if {$gate ne "" && [lsearch -exact $tree_nets [$net getName]] >= 0} {
        set loads [lsearch -all -inline -not -exact [lmap pin [$net getITerms] {
            expr {[$pin isInputSignal] ? $pin : ""}
        }] ""]
        lassign [centre_of $loads] x y
        $gate setLocation $x $y
        $leaf setLocation $x $y
    }
}
detailed_placement
release_frozen $frozen
puts "clock: [llength $groups] new leaves, [llength $tree_nets] gates with a tree below"
estimate_parasitics -placement

# LATENCY
# A leaf buffer on the nearest net of the tree clocks its flops late, by the
# delay of the gate and the tree below it. Each leaf moves to the tree net
# whose arrival best makes up for that, against the frozen flops that the
# new flops talk to, where a micron of wire counts as feeder_weight ps.
set feeder_arrivals [dict create]
set feeder_slews [dict create]
dict for {name item} $feeders {
    set source [driver [lindex $item 2]]
    set pin "[[$source getInst] getName]/[[$source getMTerm] getName]"
    set late [late_arrival $pin]
    if {$late ne ""} {
        dict set feeder_arrivals $name $late
        dict set feeder_slews $name [slew_at $pin]
    }
}
set targets {}
foreach group $groups {
    lappend targets [talk_target [register_sinks [[[lindex $group 0] findITerm Y] getNet]] $frozen]
}

proc offsets {} {
    global groups targets
    set offsets {}
    foreach group $groups target $targets {
        set leaf [lindex $group 0]
        set sinks [register_sinks [[$leaf findITerm Y] getNet]]
        set late [mean [lmap pin $sinks {late_arrival [pin_name $pin]}]]
        lappend offsets [list [expr {$late - $target}] [expr {$late - [late_arrival "[$leaf getName]/A"]}]]
    }
    return $offsets
}

# Nets within reach of a leaf, with an edge at the leaf's input within the
# bound, best first by how their arrival, with the wire to the leaf and the
# delay behind the leaf's input, meets the target.
proc best_feeders {leaf behind target} {
    global feeders feeder_arrivals feeder_slews feeder_wire_delay feeder_wire_slew \
        feeder_weight feeder_reach leaf_input_slew dbu
    lassign [centre $leaf] x y
    set ranked {}
    dict for {name late} $feeder_arrivals {
        lassign [dict get $feeders $name] fx fy
        set distance [expr {(abs($fx - $x) + abs($fy - $y)) / double($dbu)}]
        if {$distance > $feeder_reach || [dict get $feeder_slews $name] + $feeder_wire_slew * $distance > $leaf_input_slew} {
            continue
        }
        lappend ranked [list [expr {abs($late + $feeder_wire_delay * $distance + $behind - $target) + $feeder_weight * $distance}] $name]
    }
    lmap item [lsort -real -index 0 $ranked] {lindex $item 1}
}

proc join_feeder {leaf name} {
    global feeders
    set input [$leaf findITerm A]
    $input disconnect
    $input connect [lindex [dict get $feeders $name] 2]
}

# The delay behind each leaf's input is measured on the nearest net. The
# candidates in the order of their foretold cost are then tried in rounds,
# all leaves at once, and each leaf keeps the one measured best.
estimate_parasitics -placement
set ranked {}
set kept {}
foreach group $groups target $targets measured [offsets] {
    set leaf [lindex $group 0]
    lassign $measured offset behind
    lappend kept [list $offset [[[$leaf findITerm A] getNet] getName]]
    lappend ranked [best_feeders $leaf $behind $target]
}
set nearest [lmap item $kept {lindex $item 0}]
puts [format "clock: on the nearest tree nets the new leaves would be %+.1f to %+.1f ps off the frozen flops they talk to" \
          [tcl::mathfunc::min {*}$nearest] [tcl::mathfunc::max {*}$nearest]]
for {set round 0} {$round < $latency_rounds} {incr round} {
    set loads [dict create]
    set next {}
    foreach group $groups choices $ranked {
        set leaf [lindex $group 0]
        set chosen ""
        while {[llength $choices] > 0 && $chosen eq ""} {
            set choices [lassign $choices choice]
            if {![dict exists $loads $choice] || [dict get $loads $choice] < $feeder_new_loads} {
                set chosen $choice
            }
        }
        lappend next $choices
        if {$chosen ne ""} {
            dict incr loads $chosen
            join_feeder $leaf $chosen
        }
    }
    set ranked $next
    estimate_parasitics -placement
    set next {}
    foreach group $groups measured [offsets] best $kept {
        set offset [lindex $measured 0]
        set current [[[[lindex $group 0] findITerm A] getNet] getName]
        lappend next [expr {abs($offset) < abs([lindex $best 0]) ? [list $offset $current] : $best}]
    }
    set kept $next
}
foreach group $groups best $kept {
    join_feeder [lindex $group 0] [lindex $best 1]
}

# A leaf still further off than the tolerance, or with an input slew over
# its bound, tries every net in reach, one at a time, and keeps the best
# whose slew stays within the bound.
estimate_parasitics -placement
foreach group $groups target $targets best $kept {
    set leaf [lindex $group 0]
    if {abs([lindex $best 0]) <= $latency_tolerance && [slew_at "[$leaf getName]/A"] <= $leaf_input_slew} {
        continue
    }
    set best [list Inf [lindex $best 1]]
    lassign [centre $leaf] x y
    dict for {name item} $feeders {
        lassign $item fx fy
        if {![dict exists $feeder_arrivals $name] || (abs($fx - $x) + abs($fy - $y)) / double($dbu) > $feeder_reach} {
            continue
        }
        join_feeder $leaf $name
        estimate_parasitics -placement
        set late [mean [lmap pin [register_sinks [[$leaf findITerm Y] getNet]] {late_arrival [pin_name $pin]}]]
        if {abs($late - $target) < abs([lindex $best 0]) && [slew_at "[$leaf getName]/A"] <= $leaf_input_slew} {
            set best [list [expr {$late - $target}] $name]
        }
    }
    join_feeder $leaf [lindex $best 1]
    estimate_parasitics -placement
}
clock_report $frozen $out/clock.txt "placement wires, clock nets on $clock_wire_layer"

write_new_cells $frozen clock
save_stage clock
