# Times one level of the hand-off as it is delivered: its netlist, its SPEF
# and its SDC of one mode, with the timing libraries of one corner alone
# loaded, as an integrator would read them. It fails where a clock of the
# SDC is left ideal, where the SPEF misses a net of the netlist, where no
# path is timed, and on any negative setup or hold slack.
set level $::env(HANDOFF_TOP)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set label "handoff timing $level $mode $corner"

proc give_up {reason} {
    puts "$::label: FAIL, cannot run: $reason"
    exit 1
}

# INPUTS
set files [concat $::env(HANDOFF_LIBS) $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)]
foreach file $files {
    if {![file readable $file] || [file size $file] == 0} {
        give_up "no file $file"
    }
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
if {![link_design $level]} {
    give_up "the netlist does not link as $level"
}
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

# CLOCKS AS DELIVERED
# The views are of a routed layout, so the SDC must propagate every clock
# that has a source in the design.
set clocks 0
set ideal {}
foreach clock [all_clocks] {
    if {[llength [get_property $clock sources]] == 0} {
        continue
    }
    incr clocks
    if {![get_property $clock is_propagated]} {
        lappend ideal [get_name $clock]
    }
}
if {$clocks == 0} {
    give_up "the SDC defines no clock"
}

# PARASITICS
# Every net that a driver drives to a load must have its parasitics in the
# SPEF. Drivers without loads (unused macro outputs, spare ties) have no
# wire to extract.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    give_up "no count of unannotated drivers in: $annotation"
}
set unannotated 0
set read 0
set in_list 0
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
        set in_list 1
        continue
    }
    if {[regexp {^Found} $line]} {
        set in_list 0
        continue
    }
    if {!$in_list || [string trim $line] eq ""} {
        continue
    }
    set pin [get_pins -quiet [string trim $line]]
    if {$pin eq ""} {
        set pin [get_ports -quiet [string trim $line]]
    }
    if {$pin eq ""} {
        give_up "an unannotated driver that is neither pin nor port: $line"
    }
    incr read
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        continue
    }
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads > 0} {
        incr unannotated
    }
}
if {$read != $listed} {
    give_up "$listed unannotated drivers counted, $read listed"
}

# SLACK
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {abs($setup) > 1e6 || abs($hold) > 1e6} {
    give_up "no timed path (setup $setup, hold $hold)"
}
report_checks -path_delay max -group_path_count 3 -format end -digits 1
report_checks -path_delay min -group_path_count 3 -format end -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

set faults {}
if {[llength $ideal]} {
    lappend faults "ideal clock [join $ideal {, }] in the SDC"
}
if {$unannotated > 0} {
    lappend faults "$unannotated drivers of loads without parasitics"
}
if {$setup < 0} {
    lappend faults "negative setup slack"
}
if {$hold < 0} {
    lappend faults "negative hold slack"
}
set figures [format "setup %.1f ps, hold %.1f ps" $setup $hold]
if {[llength $faults]} {
    puts "$label: FAIL, $figures: [join $faults {; }]"
    exit 1
}
puts "$label: PASS, $figures"
