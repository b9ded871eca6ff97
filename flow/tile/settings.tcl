# FLOORPLAN
set core_margin 1.08                ;# die edge to core, four rows
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25                 ;# the kit asks for a tap within 30 um
set macro_halo 1.08                 ;# rows kept clear around each macro
set channel_least 14.0              ;# shorter row pieces beside a macro get no tap
set spine_width 105.84              ;# the synthesized top cells at 50% of the spine rows (plan, section Tile outline)
set spine_utilization 0.50          ;# from the router's congestion map with the crossbar at the centre (plan, section Tile outline); at 0.60 the rows stood 70% full after the tree and detailed routing did not converge
set spine_widens 1                  ;# the spine widens for cells past that utilization
set bank_channel 0.072              ;# stacked banks nearly abut: the widest M4 to M6 spacing between their abstracts, whose obstructions reach the edges
set row_halo_y 1.08
set pairs 4
set north_least 5.4                 ;# spine rows north of the page buffers, for the NoC and AXI logic
set crossbar_unit u_probe_xbar
set buffer_gap 2.16                 ;# between the two page buffers

# PINS
# Ports by edge; each side's pins take a band centred on the spine.
set north_ports {clk axi_clk rst_n axi_rst_n page_req_* page_rsp_* rec_* axi_*}
set south_ports {rin_* rout_* scan_*}
set pin_layers {M5 M7}
set pin_band 90.0                   ;# width of each band, centred
set pin_file ""                     ;# pins placed by the script, not taken from a file

# POWER
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
set m7_width 0.544
set m7_spacing 0.5
set m7_pitch 10.0
set m7_offset 2.0
set m7_bank_spacing 0.072           ;# the bank-centre pairs, 0.616 um apart
set m8_width 1.96                   ;# the layer allows 2 um at most
set m8_spacing 1.04                 ;# 1 um beside any strap longer than 1 um
set m8_pitch 6.0                    ;# 65% of the layer, the most that these two rules allow
set m8_offset 1.0
set m9_width 1.96
set m9_spacing 1.04
set m9_pitch 6.0
set m9_offset 1.0
set upper_cut_pitch 0.114           ;# V6 to V8 spacing, the widest need, in every stack
set sram_halo 1.0

# SCAN
set chain_ports {32 33 34 35}       ;# scan_in and scan_out bits of the top's own chains
set chain_clocks {clk clk clk axi_clk}
set scan_twins {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_buffer BUFx4_ASAP7_75t_L
set scan_leaf_loads 32              ;# scan enable pins on one leaf buffer
set scan_out_buffer BUFx2_ASAP7_75t_L

# PLACEMENT
set signal_layers M2-M7
set supply_top_layer M9
set clock_layers M4-M7
set place_density 0.70

# CLOCK TREE
set tree_buffer_distance ""         ;# um between two cells of the tree at most; empty: the tree builder's own choice
set page_buffer_leaves 0            ;# 1: each page buffer's clock pin gets a leaf buffer of its own; 0: it joins a register leaf
set clock_route_stretch ""          ;# a clock net's route at most this many times its pins' span, plus clock_route_slack; empty: no bound
set clock_route_slack 20            ;# um

# ECO STAGE
set timing_rounds 0                 ;# rounds on the final extraction while setup or hold is under its margin

# LEVEL
# A level laid out by these scripts may set its own values after these.
if {[info exists ::env(FLOW_SETTINGS)]} {
    source $::env(FLOW_SETTINGS)
}
