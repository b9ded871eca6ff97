set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set label "crossing skew $mode $corner"

proc give_up {reason} {
    puts "$::label: FAIL, cannot run: $reason"
    exit 1
}

sta::set_thread_count $::env(CHECK_THREADS)

# INPUTS
set block $::env(CHECK_BLOCK)
if {$block eq ""} {
    give_up "no block named in CHECK_BLOCK"
}
set files [concat $::env(CHECK_LIBS) $::env(CHECK_NETLIST) $::env(CHECK_SPEF) $::env(CHECK_SDC) $::env(CHECK_BLOCK_SPEF)]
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

set copies [get_cells -filter "ref_name == $block"]
if {[llength $copies] != $::env(CHECK_BLOCK_COPIES)} {
    give_up "[llength $copies] instances of $block in $::env(CHECK_TOP), against $::env(CHECK_BLOCK_COPIES)"
}
read_spef $::env(CHECK_SPEF)
foreach copy $copies {
    read_spef -path [get_full_name $copy] $::env(CHECK_BLOCK_SPEF)
}

# CONSTRAINTS
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
    if {[catch {read_sdc $sdc} message]} {
        give_up "$sdc does not read: $message"
    }
}
if {[llength [all_clocks]] == 0} {
    give_up "no clock in $::env(CHECK_SDC)"
}
set_propagated_clock [all_clocks]

foreach pattern $::env(CHECK_TYPICAL_ONLY) {
    set cells [get_lib_cells -quiet $pattern]
    if {[llength $cells]} {
        set_timing_derate -early 0.90 -cell_delay $cells
        set_timing_derate -late 1.10 -cell_delay $cells
    }
}

# REGISTER CLOCK PINS
# Registers are the timer's edge-triggered ones, flip-flops and memories. A
# clock gate sits upstream in the tree, so a path into its enable is left out.
# Both ends take the late arrival of the rising edge: the derate on the shared
# part of the tree cancels, and no pessimism removal is needed.
set register_clocks [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set register_clocks [get_full_name $pin] 1
}

proc clock_pin {pin} {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
        return ""
    }
    foreach cell_pin [get_pins -of_objects $cell] {
        if {[dict exists $::register_clocks [get_full_name $cell_pin]]} {
            return $cell_pin
        }
    }
    return ""
}

proc latency {pin} {
    set name [get_full_name $pin]
    if {![dict exists $::latencies $name]} {
        set value [get_property $pin arrival_max_rise]
        if {![string is double -strict $value] || abs($value) > 1e6} {
            give_up "no rising clock arrival at $name ($value)"
        }
        dict set ::latencies $name $value
    }
    dict get $::latencies $name
}

proc range {values} {
    format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# CROSSINGS
# Paths through the copy's input pins run from a top register into the copy,
# those through its output pins the other way. A path that starts or ends at
# a port or a clock gate, or at a register of another copy, is no crossing
# and is only counted.
set per_endpoint $::env(CHECK_ENDPOINT_PATHS)
set limit $::env(CHECK_SKEW_PS)
set latencies [dict create]
set names [lsort -dictionary [lmap copy $copies {get_full_name $copy}]]
set worst_skew 0.0
set worst_place ""
set over {}

proc in_copy {pin names} {
    foreach name $names {
        if {[string match "$name/*" [get_full_name $pin]]} {
            return $name
        }
    }
    return ""
}

foreach name $names {
    foreach {direction heading} {input "top to bank" output "bank to top"} {
        set paths [find_timing_paths -through [get_pins $name/* -filter "direction == $direction"] \
            -path_delay max -group_path_count 1000000 -endpoint_path_count $per_endpoint -unique_paths_to_endpoint]

        set pairs [dict create]
        set others 0
        foreach path $paths {
            set launch [clock_pin [get_property $path startpoint]]
            set capture [clock_pin [get_property $path endpoint]]
            if {$launch eq "" || $capture eq ""} {
                incr others
                continue
            }
            if {$direction eq "input"} {
                lassign [list $capture $launch] inner outer
            } else {
                lassign [list $launch $capture] inner outer
            }
            if {[in_copy $inner $names] ne $name || [in_copy $outer $names] ne ""} {
                incr others
                continue
            }
            set slack [get_property $path slack]
            if {![string is double -strict $slack]} {
                give_up "slack '$slack' of a path through $name"
            }
            set key [list $launch $capture]
            if {![dict exists $pairs $key] || $slack < [dict get $pairs $key]} {
                dict set pairs $key $slack
            }
        }
        if {[dict size $pairs] == 0} {
            give_up "no register-to-register path $heading through $name ([llength $paths] paths found)"
        }

        set launches {}
        set captures {}
        set skews {}
        set slacks [dict values $pairs]
        foreach key [dict keys $pairs] {
            lassign $key launch capture
            set early [latency $launch]
            set late [latency $capture]
            set skew [expr {$late - $early}]
            lappend launches $early
            lappend captures $late
            lappend skews $skew
            if {abs($skew) > abs($worst_skew)} {
                set worst_skew $skew
                set worst_place "$name $heading, [get_full_name $launch] to [get_full_name $capture]"
            }
            if {abs($skew) > $limit && $name ni $over} {
                lappend over $name
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}]
        puts [format "%s %s %s: %d register pairs from %d paths (%d other paths left out), launch %s, capture %s, skew %.1f / %.1f / %.1f ps (min / mean / max), worst setup slack %.1f ps" \
            $label $name $heading [dict size $pairs] [expr {[llength $paths] - $others}] $others \
            [range $launches] [range $captures] [tcl::mathfunc::min {*}$skews] $mean [tcl::mathfunc::max {*}$skews] \
            [tcl::mathfunc::min {*}$slacks]]
    }
}

puts [format "%s: PASS, worst skew %.1f ps (%s), %d of %d banks over %s ps, up to %d paths into each endpoint" \
    $label $worst_skew $worst_place [llength $over] [llength $names] $limit $per_endpoint]
