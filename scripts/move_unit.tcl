# Moves every cell of one unit of the top by MOVE_X and MOVE_Y um, without
# legalizing, and writes the database to MOVE_OUT: a bad placement for the
# floorplan check.
set ::flow_sdc_later 1
source flow/open.tcl
source flow/tile/units.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set units [top_cell_units $block]
set dx [expr {round($::env(MOVE_X) * $dbu)}]
set dy [expr {round($::env(MOVE_Y) * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [dict get $units [$inst getName]] ne $::env(MOVE_UNIT)} {
        continue
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    incr moved
}
if {$moved == 0} {
    error "move unit: no cell of $::env(MOVE_UNIT)"
}
puts "move unit: $moved cells of $::env(MOVE_UNIT) moved by ($::env(MOVE_X), $::env(MOVE_Y)) um"
write_db $::env(MOVE_OUT)
