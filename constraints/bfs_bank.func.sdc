# CLOCK
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan shift is off in the functional mode, so scan_en is held low.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their cells get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# DRIVERS AND LOADS
# An output drives 100 um of spine wire at twice its capacitance and the
# repeater on it.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 32 [all_outputs]

# PORT BUDGETS
# Every bank port faces the spine and is registered inside the bank. A
# crossing to an end pair takes 213 ps to the port with its repeater, and 30
# ps of skew between the levels comes on top, so the outside gets 283 ps,
# 30% of the period. The fastest input path at the fast corner takes 54 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set spine_max 283
set spine_min 40

# probes in, credit out
set_input_delay {*}$outside -max $spine_max [get_ports {prb_valid prb_data[*]}]
set_input_delay {*}$outside -min $spine_min [get_ports {prb_valid prb_data[*]}]
set_output_delay {*}$outside -max $spine_max [get_ports prb_credit]
set_output_delay {*}$outside -min 0 [get_ports prb_credit]

# claims in and out
set_input_delay {*}$outside -max $spine_max [get_ports {clm_in_valid clm_in_data[*] clm_out_ready}]
set_input_delay {*}$outside -min $spine_min [get_ports {clm_in_valid clm_in_data[*] clm_out_ready}]
set_output_delay {*}$outside -max $spine_max [get_ports {clm_in_ready clm_out_valid clm_out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {clm_in_ready clm_out_valid clm_out_data[*]}]

# records and scanned words out, credits in
set_input_delay {*}$outside -max $spine_max [get_ports {rcd_credit wrk_credit}]
set_input_delay {*}$outside -min $spine_min [get_ports {rcd_credit wrk_credit}]
set_output_delay {*}$outside -max $spine_max [get_ports {rcd_valid rcd_data[*] wrk_valid wrk_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rcd_valid rcd_data[*] wrk_valid wrk_data[*]}]

# commands and status
set_input_delay {*}$outside -max $spine_max [get_ports {ctl_cmd_valid ctl_cmd[*] ctl_arg[*] ctl_depth[*]}]
set_input_delay {*}$outside -min $spine_min [get_ports {ctl_cmd_valid ctl_cmd[*] ctl_arg[*] ctl_depth[*]}]
set_output_delay {*}$outside -max $spine_max [get_ports {sts_idle sts_done sts_found[*]}]
set_output_delay {*}$outside -min 0 [get_ports {sts_idle sts_done sts_found[*]}]

# reset
set_input_delay {*}$outside -max $spine_max [get_ports rst_n]
set_input_delay {*}$outside -min $spine_min [get_ports rst_n]

# scan
set_input_delay {*}$outside -max $spine_max [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min $spine_min [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $spine_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
