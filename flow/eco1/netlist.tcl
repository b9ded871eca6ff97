set ::flow_sdc_later 1
source flow/open.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set out $::env(FLOW_OUT)
set scan_enable [[$block findBTerm scan_en] getNet]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc loads_of {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco netlist: no instance $name"
    }
    return $inst
}

# The net that a reference of the patch names: a new net, a port's net, or
# the net on a pin of a standing instance, which is given one if it has none.
proc net_of {kind name {pin ""}} {
    switch $kind {
        new {
            set net [$::block findNet $name]
        }
        port {
            set net [[$::block findBTerm $name] getNet]
            dict set ::touched [$net getName] 1
        }
        pin {
            set iterm [[find_inst $name] findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block "eco1_[regsub -all {\W+} "$name $pin" _]"]
                $iterm connect $net
            }
            dict set ::touched [$net getName] 1
        }
    }
    if {$net eq "NULL"} {
        error "eco netlist: no net for $kind $name $pin"
    }
    return $net
}

# PATCH
# New nets and instances, their pins, then the endpoints that leave their
# old cones. New flops become scan flops as in the frozen flow, with scan
# enable on the port's net and scan in left for stitching. New instances
# stay unplaced.
set added {}
set removed {}
set touched {}
set causes {}
set moved 0
set handle [open $::env(ECO_PATCH)]
while {[gets $handle line] >= 0} {
    if {[string match #* $line]} {
        continue
    }
    set fields [split $line "\t"]
    switch [lindex $fields 0] {
        net {
            if {[$block findNet [lindex $fields 1]] ne "NULL"} {
                error "eco netlist: net [lindex $fields 1] exists"
            }
            odb::dbNet_create $block [lindex $fields 1]
        }
        inst {
            lassign $fields - name master kind unit
            if {$kind eq "register"} {
                set master [dict get $scan_twins $master]
            }
            if {[$block findInst $name] ne "NULL"} {
                error "eco netlist: instance $name exists"
            }
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            if {$kind eq "register"} {
                [$inst findITerm SE] connect $scan_enable
                dict set touched [$scan_enable getName] 1
            }
            lappend added [list $name $master [string map {_ " "} $kind] $unit]
        }
        connect {
            lassign $fields - name pin
            [[find_inst $name] findITerm $pin] connect [net_of {*}[lrange $fields 3 end]]
        }
        move {
            lassign $fields - name pin
            set iterm [[find_inst $name] findITerm $pin]
            set old [$iterm getNet]
            dict set touched [$old getName] 1
            dict set causes [$old getName] "old cone of $name/$pin"
            $iterm disconnect
            $iterm connect [net_of {*}[lrange $fields 3 end]]
            incr moved
        }
        move_port {
            set bterm [$block findBTerm [lindex $fields 1]]
            dict set touched [[$bterm getNet] getName] 1
            dict set causes [[$bterm getNet] getName] "old cone of port [lindex $fields 1]"
            $bterm disconnect
            $bterm connect [net_of {*}[lrange $fields 2 end]]
            incr moved
        }
        remove {
            # A removed flop's place in its scan chain goes to the flop after it.
            lassign $fields - name reason
            set inst [find_inst $name]
            set scan_in [[$inst findITerm SI] getNet]
            set output [[$inst findITerm QN] getNet]
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                    dict set touched [[$iterm getNet] getName] 1
                    dict set causes [[$iterm getNet] getName] "cone of the removed register $name"
                    $iterm disconnect
                }
            }
            if {$output ne "NULL" && $scan_in ne "NULL"} {
                foreach iterm [$output getITerms] {
                    if {[[$iterm getMTerm] getName] eq "SI"} {
                        $iterm disconnect
                        $iterm connect $scan_in
                    }
                }
            }
            lappend removed [list $name [[$inst getMaster] getName] $reason]
            odb::dbInst_destroy $inst
        }
        default {
            error "eco netlist: cannot read patch line '$line'"
        }
    }
}
close $handle
puts "eco netlist: [llength $added] instances added, $moved endpoints moved to new cones"

# New clock nets are marked as the tree's nets are.
foreach entry $added {
    if {[lindex $entry 2] eq "clock gate"} {
        [[[$block findInst [lindex $entry 0]] findITerm GCLK] getNet] setSigType CLOCK
    }
}
foreach name {eco1_clk_leaf eco1_axi_clk_leaf} {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        $net setSigType CLOCK
    }
}

# SWEEP
# Gates left driving nothing go, and then the gates that fed only them.
# Registers, clock gates, macros, clock tree cells and cells without an
# output stay.
set candidates {}
foreach {name cause} $causes {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver ne ""} {
            dict set candidates [$driver getName] $cause
        }
    }
}
set swept 0
while {[dict size $candidates]} {
    set next {}
    foreach {name cause} $candidates {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} {
            continue
        }
        set dead 1
        set clock 0
        set outputs 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$net getSigType] eq "CLOCK"} {
                set clock 1
            }
            if {[$iterm isOutputSignal]} {
                incr outputs
                if {[loads_of $net] > 0} {
                    set dead 0
                }
            }
        }
        if {!$dead || $clock || $outputs == 0} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            $iterm disconnect
            dict set touched [$net getName] 1
            if {![$iterm isOutputSignal]} {
                set driver [driver_of $net]
                if {$driver ne ""} {
                    dict set next [$driver getName] $cause
                }
            }
        }
        lappend removed [list $name [$master getName] "drives nothing: $cause"]
        odb::dbInst_destroy $inst
        incr swept
    }
    set candidates $next
}

# Nets left with no pin go too.
set emptied 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
        incr emptied
    }
}
puts "eco netlist: $swept dead cells and $emptied empty nets removed"

# CHECKS
# Every new net has one driver, apart from the clock leaf that layout
# drives, every input of a new instance is connected, apart from scan in,
# and every new gate drives something.
set faults {}
foreach entry $added {
    set inst [$block findInst [lindex $entry 0]]
    set loads 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            incr loads [loads_of [$iterm getNet]]
        }
    }
    if {$loads == 0} {
        lappend faults "[lindex $entry 0] drives nothing"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getNet] eq "NULL" && $pin ne "SI" && ![$iterm isOutputSignal]} {
            lappend faults "[lindex $entry 0]/$pin is open"
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![string match eco1_* $name]} {
        continue
    }
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    if {$drivers != 1 && !($drivers == 0 && [string match eco1_*clk_leaf $name])} {
        lappend faults "net $name has $drivers drivers"
    }
}
if {[llength $faults]} {
    error "eco netlist: [llength $faults] faults, such as [lrange $faults 0 4]"
}

# LISTS
set handle [open $out/added.txt w]
puts $handle "# generated by flow/eco1/netlist.tcl: instance, master, kind, unit of the endpoint it was copied for"
foreach entry $added {
    puts $handle [join $entry "\t"]
}
close $handle
set handle [open $out/removed.txt w]
puts $handle "# generated by flow/eco1/netlist.tcl: instance, master, reason"
foreach entry $removed {
    puts $handle [join $entry "\t"]
}
close $handle
set handle [open $out/touched_nets.txt w]
puts $handle "# generated by flow/eco1/netlist.tcl: standing nets whose pins changed"
foreach name [lsort [dict keys $touched]] {
    if {[$block findNet $name] ne "NULL"} {
        puts $handle $name
    }
}
close $handle
set kinds {}
foreach entry $added {
    dict incr kinds [lindex $entry 2]
}
puts "eco netlist: added [join [lmap {kind count} $kinds {list $count $kind}] {, }]; removed [llength $removed]"

save_stage eco1_netlist
