# Draws a DEF as a PNG: openroad -exit scripts/layout_picture.tcl, with
# PICTURE_LEFS, PICTURE_DEF and PICTURE_PNG set, and PICTURE_HEATMAP naming
# a heat map to draw over it.
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set options {}
lappend options -display_option {Nets/Power false}
lappend options -display_option {Nets/Ground false}
if {[info exists ::env(PICTURE_HEATMAP)]} {
    lappend options -display_option [list "Heat Maps/$::env(PICTURE_HEATMAP)" true]
}
save_image -width 1600 {*}$options $::env(PICTURE_PNG)
