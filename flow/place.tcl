source flow/open.tcl
source flow/$::env(FLOW_LEVEL)/settings.tcl

# FIRST PLACEMENT
# A quick placement without timing, which only gives the scan chains an order.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -density $place_density

save_stage place
