# CLOCKS
create_clock -name clk -period 943 [get_ports clk]
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# MODE
# Scan shift is off in the functional mode, so scan_en is held low.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The page buffers have a typical view only, so their cells get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival axi_clk]

# edge-page read and record write, to the router
set noc_max 330
set noc_in {page_req_ready page_rsp_valid page_rsp_data[*] page_rsp_last rec_ready}
set noc_out {page_req_valid page_req_data[*] page_rsp_ready rec_valid rec_data[*]}
set_input_delay {*}$core -max $noc_max [get_ports $noc_in]
set_input_delay {*}$core -min 0 [get_ports $noc_in]
set_output_delay {*}$core -max $noc_max [get_ports $noc_out]
set_output_delay {*}$core -min 0 [get_ports $noc_out]

# remote visit updates
set remote_max 425
set remote_in {rin_valid rin_data[*] rout_ready}
set remote_out {rin_ready rout_valid rout_data[*]}
set_input_delay {*}$core -max $remote_max [get_ports $remote_in]
set_input_delay {*}$core -min 0 [get_ports $remote_in]
set_output_delay {*}$core -max $remote_max [get_ports $remote_out]
set_output_delay {*}$core -min 0 [get_ports $remote_out]

# reset and scan of the core clock
set_input_delay {*}$core -max $noc_max [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$core -max $noc_max [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# AXI4-Lite register port, half of its clock
set axi_max 943
set axi_in {axi_rst_n axi_awvalid axi_awaddr[*] axi_awprot[*] axi_wvalid axi_wdata[*] axi_wstrb[*]
            axi_bready axi_arvalid axi_araddr[*] axi_arprot[*] axi_rready}
set axi_out {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}
set_input_delay {*}$register_port -max $axi_max [get_ports $axi_in]
set_input_delay {*}$register_port -min 0 [get_ports $axi_in]
set_output_delay {*}$register_port -max $axi_max [get_ports $axi_out]
set_output_delay {*}$register_port -min 0 [get_ports $axi_out]
