set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Cell libraries come first, since the first one sets the units (ps, fF).
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# REGISTERS
# Registers keep their names and polarity, so that the scan swap, the
# sign-off rtl check and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set parameters {}
foreach setting $::env(SYNTH_PARAMS) {
    lappend parameters -parameter $setting
}
set_reset_inputs $::env(SYNTH_RESETS)
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_FILES)

# CONSTRAINTS
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# BUILD
synthesize -stages $out/stages
report_results
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 5 > $out/paths.txt
write_netlist $out/$top.v
