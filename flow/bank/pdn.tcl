source flow/open.tcl
source flow/bank/settings.tcl

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6, and the block's pins on M6.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMS
# Their supply pins are M4 rails across the whole macro. Over an upright
# macro the M5 straps of the core grid cross them. A turned macro has its
# rails upright, along M5, so the M6 straps reach them by stacked vias.
set halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
define_pdn_grid -name sram_upright -voltage_domains CORE -macro -cells {fakeram.* fakeregfile.*} \
    -orient {R0 MY MX R180} -halo $halo
add_pdn_connect -grid sram_upright -layers {M4 M5}

# The macros' current came in over the few V5 vias where one M5 strap meets
# the M6 straps, and dropped over 1% there. Straps at a finer pitch over an
# upright macro give it more of those vias.
set sram_m5_pitch 1.8
add_pdn_stripe -grid sram_upright -layer M5 -width $m5_width -spacing $m5_spacing -pitch $sram_m5_pitch -offset $m5_offset
add_pdn_connect -grid sram_upright -layers {M5 M6}
define_pdn_grid -name sram_turned -voltage_domains CORE -macro -cells {fakeram.* fakeregfile.*} \
    -orient {R90 R270 MXR90 MYR90} -halo $halo
add_pdn_connect -grid sram_turned -layers {M4 M6}

pdngen
save_stage pdn

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS
