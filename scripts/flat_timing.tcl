set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set label "flat timing $mode $corner"

proc give_up {reason} {
    puts "$::label: FAIL, cannot run: $reason"
    exit 1
}

# INPUTS
# The top's netlist comes first, then each block's. Every copy of a block
# gets the block's own parasitics: a mirrored copy has the same wires.
set block $::env(CHECK_BLOCK)
set files [concat $::env(CHECK_LIBS) $::env(CHECK_NETLIST) $::env(CHECK_SPEF) $::env(CHECK_SDC)]
if {$block ne ""} {
    lappend files $::env(CHECK_BLOCK_SPEF)
}
foreach file $files {
    if {![file readable $file]} {
        give_up "no file $file"
    }
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(CHECK_NETLIST) {
    read_verilog $netlist
}
link_design $::env(CHECK_TOP)

set copies {}
if {$block ne ""} {
    set copies [get_cells -filter "ref_name == $block"]
    if {[llength $copies] != $::env(CHECK_BLOCK_COPIES)} {
        give_up "[llength $copies] instances of $block in $::env(CHECK_TOP), against $::env(CHECK_BLOCK_COPIES)"
    }
}
read_spef $::env(CHECK_SPEF)
foreach copy $copies {
    read_spef -path [get_full_name $copy] $::env(CHECK_BLOCK_SPEF)
}

# CONSTRAINTS
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# The top's SDC derates only its own macros. Those inside the blocks also
# have a typical view only, so they get the same doubled derate here.
foreach pattern $::env(CHECK_TYPICAL_ONLY) {
    set cells [get_lib_cells -quiet $pattern]
    if {[llength $cells]} {
        set_timing_derate -early 0.90 -cell_delay $cells
        set_timing_derate -late 1.10 -cell_delay $cells
    }
}

# SLACK
proc figure {command pattern} {
    with_output_to_variable text $command
    if {![regexp $pattern $text -> value]} {
        give_up "no figure in '$command': $text"
    }
    return $value
}

proc worst_end {delay} {
    set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1] 0]
    if {$path eq ""} {
        return "no path"
    }
    get_full_name [get_property $path endpoint]
}

set results {}
set failed 0
foreach check $::env(CHECK_CHECKS) {
    set delay [dict get {setup max hold min} $check]
    set slack [figure "report_worst_slack -$delay -digits 1" {worst slack\s+(?:max\s+|min\s+)?(\S+)}]
    set total [figure "report_tns -$delay -digits 1" {tns\s+(?:max\s+|min\s+)?(\S+)}]
    if {![string is double -strict $slack]} {
        give_up "no $check path is timed"
    }
    if {$slack < 0} {
        incr failed
    }
    lappend results "$check WNS $slack ps TNS $total ps at [worst_end $delay]"
}

set figures [join $results {, }]
if {$block ne ""} {
    append figures " ([llength $copies] copies of $block, each with the block's parasitics)"
}
if {$failed} {
    puts "$label: FAIL, $figures"
    exit 1
}
puts "$label: PASS, $figures"
