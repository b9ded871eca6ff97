set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set label "clock slew $mode $corner"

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
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# LIMIT
# A clock-path transition limit in the SDC binds at every corner. Without
# one, the specification's limit for clock-tree pins binds at the corners
# named in CHECK_LIMIT_CORNERS (the typical one, where sign-off holds the
# clock pins to it, and the slow one, where the specification wants the tree
# built to meet it), and the other corners are only reported.
set limit ""
foreach sdc $::env(CHECK_SDC) {
    set text [read [set channel [open $sdc]]]
    close $channel
    foreach line [split [string map [list "\\\n" " "] $text] "\n"] {
        if {[regexp {^\s*set_max_transition\s.*-clock_path} $line]
            && [regexp {set_max_transition\s+(?:-\S+\s+)*?([0-9.]+)} $line -> value]} {
            set limit $value
            set source "set_max_transition -clock_path in [file tail $sdc]"
        }
    }
}
if {$limit eq ""} {
    set source "the clock-tree pin limit at [join $::env(CHECK_LIMIT_CORNERS) { and }]"
    if {$corner in $::env(CHECK_LIMIT_CORNERS)} {
        set limit $::env(CHECK_LIMIT_PS)
    }
}

# CLOCK NETWORK
# Every pin that a clock reaches, tree cells' inputs and outputs and the
# sinks. A register or macro clock pin that no clock reaches would carry no
# slew at all, so it fails the check.
set pins {}
foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} {
        lappend pins $pin
    }
}
set unclocked {}
foreach pin [get_pins -hierarchical -filter is_clock] {
    if {![sta::is_clock $pin]} {
        lappend unclocked [get_full_name $pin]
    }
}
set sinks [llength [get_pins -hierarchical -filter is_register_clock]]
if {![llength $pins]} {
    give_up "no clock reaches any pin"
}

# WORST SLEW
set worst 0.0
set worst_pin ""
set worst_sink 0.0
set over 0
foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF"} {
        continue
    }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {[get_property $pin is_register_clock] && $slew > $worst_sink} {
        set worst_sink $slew
    }
    if {$limit ne "" && $slew > $limit} {
        incr over
    }
}

set figure [format "worst %.1f ps at %s over %d clock pins, %.1f ps over %d register and macro clock pins" \
    $worst $worst_pin [llength $pins] $worst_sink $sinks]
if {[llength $unclocked]} {
    puts "$label: FAIL, [llength $unclocked] clock pins reached by no clock, such as [lrange $unclocked 0 2]; $figure"
    exit 1
}
if {$limit eq ""} {
    puts "$label: PASS, no limit at $corner ($source), $figure"
} elseif {$over} {
    puts "$label: FAIL, $figure, $over pins over $limit ps ($source)"
    exit 1
} else {
    puts "$label: PASS, $figure, limit $limit ps ($source)"
}
