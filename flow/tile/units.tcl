# UNITS OF THE TOP'S CELLS
# Synthesis keeps the names of registers (u_probe_xbar.g_queue[0]...) but
# not of logic cells. A logic cell belongs to the one unit whose registers
# its output reaches, or, when it reaches only banks, page buffers and
# ports, to the one unit whose registers feed it. A cell between units is
# "shared", and one that reaches no register either way has no unit.
proc named_unit {inst} {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
        return $unit
    }
    if {[[$inst getMaster] isBlock]} {
        return macro
    }
    return ""
}

proc cone_units {id direction depth} {
    upvar #0 unit_named named unit_$direction memo unit_links links
    if {[info exists memo($id)]} {
        return $memo($id)
    }
    set memo($id) {}
    if {$depth > 400} {
        return {}
    }
    set units {}
    foreach next [dict get $links $direction $id] {
        if {$named($next) ne ""} {
            lappend units $named($next)
        } else {
            lappend units {*}[cone_units $next $direction [expr {$depth + 1}]]
        }
    }
    set memo($id) [lsort -unique $units]
    return $memo($id)
}

# Returns a dict of instance name to unit for every standard cell.
proc top_cell_units {block} {
    global unit_named unit_out unit_in unit_links
    array unset unit_named
    array unset unit_out
    array unset unit_in
    set unit_links [dict create out {} in {}]
    foreach inst [$block getInsts] {
        set id [$inst getId]
        set unit_named($id) [named_unit $inst]
        set loads {}
        set drivers {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$iterm isOutputSignal] && [$other isInputSignal]} {
                    lappend loads [[$other getInst] getId]
                } elseif {[$iterm isInputSignal] && [$other isOutputSignal]} {
                    lappend drivers [[$other getInst] getId]
                }
            }
        }
        dict set unit_links out $id $loads
        dict set unit_links in $id $drivers
    }
    interp recursionlimit {} 20000

    set units {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set id [$inst getId]
        set unit $unit_named($id)
        if {$unit eq ""} {
            set reached [lsearch -all -inline -not -exact [cone_units $id out 0] macro]
            if {[llength $reached] == 0} {
                set reached [lsearch -all -inline -not -exact [cone_units $id in 0] macro]
            }
            set unit [expr {[llength $reached] == 1 ? [lindex $reached 0] : ([llength $reached] ? "shared" : "")}]
        }
        dict set units [$inst getName] $unit
    }
    return $units
}
