# Global routing congestion of a placed DEF, as a picture and as a table of
# every gcell's use (CSV): openroad -exit scripts/congestion_map.tcl
# with PICTURE_LEFS, PICTURE_DEF, CONGESTION_PNG, CONGESTION_CSV and
# CONGESTION_WIDTH (pixels, 1600 if unset) set. The router's
# layers are the flow's: signals on M2 to M7, clocks on M4 to M7.
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion
set options {}
lappend options -display_option {Nets/Power false}
lappend options -display_option {Nets/Ground false}
lappend options -display_option {Nets/Signal false}
lappend options -display_option {Nets/Clock false}
lappend options -display_option [list "Heat Maps/Routing Congestion" true]
set width [expr {[info exists ::env(CONGESTION_WIDTH)] ? $::env(CONGESTION_WIDTH) : 1600}]
save_image -width $width {*}$options $::env(CONGESTION_PNG)
gui::dump_heatmap Routing $::env(CONGESTION_CSV)
