set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set label "clock offset $mode $corner"

proc give_up {reason} {
    puts "$::label: FAIL, cannot run: $reason"
    exit 1
}

# INPUTS
foreach file [concat $::env(CHECK_LIBS) $::env(CHECK_NETLIST) $::env(CHECK_SPEF) $::env(CHECK_SDC)] {
    if {![file readable $file]} {
        give_up "no file $file"
    }
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
read_spef $::env(CHECK_SPEF)

# CONSTRAINTS
# The tile's own constraints without the offset budget, so that each slack
# below is the offset that its crossing can take.
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
foreach pattern $::env(CHECK_TYPICAL_ONLY) {
    set cells [get_lib_cells -quiet $pattern]
    if {[llength $cells]} {
        set_timing_derate -early 0.90 -cell_delay $cells
        set_timing_derate -late 1.10 -cell_delay $cells
    }
}

# CROSSINGS
# A leading axi_clk shortens setup from clk and hold into clk, a lagging one
# the other two.
proc crossing {from to delay} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
        give_up "no path from $from to $to"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
        give_up "no slack from $from to $to ($slack)"
    }
    set end [get_full_name [get_property $path endpoint]]
    return [list [format %.1f $slack] $end]
}

lassign [crossing clk axi_clk max] setup_in setup_in_end
lassign [crossing axi_clk clk min] hold_out hold_out_end
lassign [crossing clk axi_clk min] hold_in hold_in_end
lassign [crossing axi_clk clk max] setup_out setup_out_end
set lead [expr {min($setup_in, $hold_out)}]
set lag [expr {min($hold_in, $setup_out)}]

set budget $::env(CHECK_BUDGET_PS)
set verdict PASS
if {$lead < $budget || $lag < $budget} {
    set verdict FAIL
}
puts [format "%s: %s, lead %.1f ps lag %.1f ps allowed (budget %s ps each way); clk to axi_clk setup %s ps at %s, hold %s ps at %s; axi_clk to clk setup %s ps at %s, hold %s ps at %s" \
          $label $verdict $lead $lag $budget $setup_in $setup_in_end $hold_in $hold_in_end \
          $setup_out $setup_out_end $hold_out $hold_out_end]
if {$verdict ne "PASS"} {
    exit 1
}
