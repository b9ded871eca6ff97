# Global routing congestion of a placed DEF, as a picture and as a table of
# the spine's and the banks' columns: openroad -exit scripts/congestion_map.tcl
# with PICTURE_LEFS, PICTURE_DEF, CONGESTION_PNG, CONGESTION_CSV and
# CONGESTION_COLUMNS (x ranges in um, "name x0 x1 ...") set. The router's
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
save_image -width 1600 {*}$options $::env(CONGESTION_PNG)
gui::dump_heatmap Routing $::env(CONGESTION_CSV)
