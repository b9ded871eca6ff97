# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply pin, in the database of FLOW_IN.
set ::flow_sdc_later 1
source flow/open.tcl

set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# Every query of the SDC must find something.
set ::empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::checked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::checked_QUERY {*}$args]
        if {![llength $found]} {
            lappend ::empty_queries "QUERY $args"
        }
        return $found
    }]
}
read_sdc $::env(FLOW_SDC)
foreach query $::empty_queries {
    lappend failures "constraint matches nothing: $query"
}

# ENDPOINTS
with_output_to_variable unconstrained {
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
        -multiple_clock -loops -generated_clocks
}
foreach line [split [string trim $unconstrained] "\n"] {
    if {[string trim $line] ne ""} {
        lappend failures "timing setup: [string trim $line]"
    }
}

# MACROS
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    if {$status ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is $status, not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    foreach other $boxes {
        lassign $other other_name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            lappend failures "macro $name overlaps $other_name"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# SUPPLIES
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [$iterm getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr open_pins
            if {$open_pins <= 5} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
            }
        }
    }
}
if {$open_pins > 5} {
    lappend failures "[expr {$open_pins - 5}] more supply pins are not connected"
}
# The cells are only globally placed, so they are legalized here, in this
# session alone, for the rails to reach their pins.
detailed_placement
if {[catch {check_placement} message]} {
    lappend failures "placement cannot be legalized: $message"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        if {[catch {check_power_grid -net [$net getName]} message]} {
            lappend failures "power grid of [$net getName]: $message"
        }
    }
}

# VERDICT
foreach failure $failures {
    puts "flow check: FAIL $failure"
}
if {[llength $failures]} {
    error "flow check: [llength $failures] failures"
}
puts "flow check: PASS"
