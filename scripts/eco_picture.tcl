# Draws the spine of an ECO'd layout as a PNG with only the macros and the
# ECO's cells: openroad -exit scripts/eco_picture.tcl, with PICTURE_LEFS,
# PICTURE_DEF, PICTURE_CELLS (one line for each ECO cell, its name first)
# and PICTURE_PNG set.
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set listed [dict create]
set channel [open $::env(PICTURE_CELLS)]
while {[gets $channel line] >= 0} {
    dict set listed [lindex [split $line " "] 0] 1
}
close $channel

# The headless renderer draws no highlight, so every other standard cell
# is taken out of this session's copy.
set drawn 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    if {[dict exists $listed [$inst getName]]} {
        incr drawn
    } else {
        odb::dbInst_destroy $inst
    }
}
if {$drawn == 0} {
    error "picture: none of the cells in $::env(PICTURE_CELLS) is in the layout"
}

# The spine spans the rows between the two bank columns.
set left Inf
set right -Inf
foreach row [$block getRows] {
    set left [expr {min($left, [[$row getBBox] xMin])}]
    set right [expr {max($right, [[$row getBBox] xMax])}]
}
set core [$block getCoreArea]
set area [list [expr {$left / double($dbu) - 2}] [expr {[$core yMin] / double($dbu)}] \
              [expr {$right / double($dbu) + 2}] [expr {[$core yMax] / double($dbu)}]]
save_image -area $area -width 600 -display_option {Layers/* false} $::env(PICTURE_PNG)
puts "picture: $drawn ECO cells drawn"
