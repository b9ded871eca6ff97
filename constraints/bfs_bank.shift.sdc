# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# The chains shift in this mode, so scan_en is held high.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their cells get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 32 [all_outputs]

# PORT BUDGETS
# The tester drives and samples every port 30% of the shift period away.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set tester_max 3000
set tester_min 0

set_input_delay {*}$outside -max $tester_max [all_inputs -no_clocks]
set_input_delay {*}$outside -min $tester_min [all_inputs -no_clocks]
set_output_delay {*}$outside -max $tester_max [all_outputs]
set_output_delay {*}$outside -min $tester_min [all_outputs]
