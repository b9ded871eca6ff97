# CLOCKS
# Both clocks shift at 10 ns from the tester, in phase.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# MODE
# The chains shift in this mode, so scan_en is held high.
set_case_analysis 1 [get_ports scan_en]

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
# The tester drives and samples every port 30% of the shift period away.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival axi_clk]
set tester_max 3000

# chains 0 to 34 and the other ports of the core clock
set core_in {rst_n scan_en page_req_ready page_rsp_valid page_rsp_data[*] page_rsp_last rec_ready
             rin_valid rin_data[*] rout_ready}
set core_out {page_req_valid page_req_data[*] page_rsp_ready rec_valid rec_data[*]
              rin_ready rout_valid rout_data[*]}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend core_in "scan_in\[$chain\]"
    lappend core_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max $tester_max [get_ports $core_in]
set_input_delay {*}$core -min 0 [get_ports $core_in]
set_output_delay {*}$core -max $tester_max [get_ports $core_out]
set_output_delay {*}$core -min 0 [get_ports $core_out]

# AXI4-Lite port and chain 35, which shifts on axi_clk
set axi_in {axi_rst_n axi_awvalid axi_awaddr[*] axi_awprot[*] axi_wvalid axi_wdata[*] axi_wstrb[*]
            axi_bready axi_arvalid axi_araddr[*] axi_arprot[*] axi_rready scan_in[35]}
set axi_out {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]
             scan_out[35]}
set_input_delay {*}$register_port -max $tester_max [get_ports $axi_in]
set_input_delay {*}$register_port -min 0 [get_ports $axi_in]
set_output_delay {*}$register_port -max $tester_max [get_ports $axi_out]
set_output_delay {*}$register_port -min 0 [get_ports $axi_out]
