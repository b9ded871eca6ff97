# FLOORPLAN
set utilization 0.56                ;# cells, taps and macros over the core
set aspect 1.5                      ;# core width over height
set core_margin 1.08                ;# die edge to core, four rows
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25                 ;# the kit asks for a tap within 30 um
set macro_halo 1.08                 ;# rows kept clear around each macro
set channel_least 14.0              ;# shorter row pieces beside a macro get no tap
set edge_gap 0                      ;# macros stand flush with the core edge
set record_gap 16.2                 ;# port logic in front of the record FIFO

# Macros by role, found by the wrapper instance that holds each one.
set macro_roles {
    visited0  {*g_macro\[0\]*u_visited*}
    visited1  {*g_macro\[1\]*u_visited*}
    next0     {*g_macro\[0\]*u_next*}
    next1     {*g_macro\[1\]*u_next*}
    frontier  {*u_frontier*}
    record    {*u_record*}
}

# PINS
set pin_layer M4                    ;# on the west edge, across the M4 tracks
set pin_band 0.6                    ;# share of the west edge that holds the pins, centred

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
set sram_halo 1.0

# SCAN
set chain_ports {0 1 2 3}           ;# scan_in and scan_out bits
set chain_clocks {clk clk clk clk}
set scan_twins {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_buffer BUFx4_ASAP7_75t_L
set scan_leaf_loads 32              ;# scan enable pins on one leaf buffer
set scan_out_buffer BUFx2_ASAP7_75t_L

# PLACEMENT
set signal_layers M2-M6             ;# M1 holds the rails and cell pins
set supply_top_layer M6
set clock_layers M4-M6
set place_density 0.66
