set corners $::env(HANDOFF_CORNERS)

proc give_up {reason} {
    puts "handoff sdc: FAIL, cannot run: $reason"
    exit 1
}

# INPUTS
set files [concat $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)]
foreach corner $corners {
    lappend files {*}$::env(HANDOFF_LIBS_$corner)
}
foreach file $files {
    if {![file readable $file]} {
        give_up "no file $file"
    }
}

# DESIGN
# The kit's extraction rules have one corner, so one SPEF serves them all.
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(HANDOFF_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# REFERENCE REGISTERS
# The project's SDC sets its port budgets against the register whose clock
# arrives nearest the mean of its clock's registers, found by sign-off's
# budget procedure when the SDC is read. The delivered SDC names that register, so that
# it reads without the budget procedure and gives the same budgets.

# The budget procedure keeps the register that it chose for each clock. Where it
# does not, the choice is made again, which takes as long as the first time.
proc reference_pin {clock} {
    set chosen [array names ::clock_arrival::chosen "$clock,*"]
    if {[llength $chosen] == 1} {
        return [string range [lindex $chosen 0] [string length "$clock,"] end]
    }
    set reference [at_mean_arrival $clock]
    if {[llength $reference] == 4} {
        return [get_full_name [lindex $reference 3]]
    }
    return ""
}

set channel [open $::env(HANDOFF_SDC)]
set lines [split [read $channel] \n]
close $channel

set resolved [list "# Resolved from $::env(HANDOFF_SDC) on the final layout by scripts/handoff_sdc.tcl"]
set references {}
foreach line $lines {
    if {[regexp {^source .*/sdc\.tcl\s*$} $line]} {
        continue
    }
    if {[regexp {^(\s*set\s+\S+\s+)\[at_mean_arrival\s+(\S+)\]\s*$} $line -> head clock]} {
        set pin [reference_pin $clock]
        if {$pin ne ""} {
            set line "$head\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
        } else {
            set line "$head\[list -clock $clock\]"
        }
        lappend references $clock $pin
    }
    if {[string match *at_mean_arrival* $line] || [string match *mean_clock_arrival* $line]} {
        give_up "a line that this script cannot resolve: $line"
    }
    lappend resolved $line
}

# CLOCKS AFTER THE TREE
# The views are of a routed layout whose clock trees are built, so the
# delivered SDC propagates its clocks, as the project's SDC does through
# sign-off's budget procedure once the tree stands.
lappend resolved "" "# CLOCKS AFTER THE TREE" \
    "# The views are of the routed layout, whose clock trees are built." \
    "set_propagated_clock \[all_clocks\]"

set channel [open $::env(HANDOFF_OUT) w]
puts $channel [join $resolved \n]
close $channel

# PORT BUDGETS
# One line a port and the mean clock arrival at each corner, for the table.
if {$::env(HANDOFF_PORTS) ne ""} {
    write_sdc -no_timestamp -digits 1 $::env(HANDOFF_PORTS)
    set channel [open $::env(HANDOFF_PORTS) a]
    foreach {clock pin} $references {
        foreach corner $corners {
            puts $channel [format "# arrival %s %s %.1f %s" $clock $corner [mean_clock_arrival $clock $corner] $pin]
        }
    }
    close $channel
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "handoff sdc: wrote $::env(HANDOFF_OUT)"
