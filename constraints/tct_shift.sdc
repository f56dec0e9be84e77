# tct scan shift mode (ps, fF)

# clocks
# Both clock pins are driven at 100 MHz and in phase while the chains shift
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ctl_clk -period 10000 [get_ports ctl_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# resets
# Both resets stay released while the chains shift, so no flop is cleared under the tester
set_case_analysis 1 [get_ports {core_rst_n ctl_rst_n}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ctl [at_mean_arrival ctl_clk]

# scan chains
# Chains 0 to 13 hold core_clk flops and chains 14 and 15 hold ctl_clk flops.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set ctl_scan_inputs [get_ports {scan_in[14] scan_in[15]}]
set ctl_scan_outputs [get_ports {scan_out[14] scan_out[15]}]
set_input_delay {*}$core -max 4000 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 4000 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$ctl -max 4000 $ctl_scan_inputs
set_input_delay {*}$ctl -min 0 $ctl_scan_inputs
set_output_delay {*}$ctl -max 4000 $ctl_scan_outputs
set_output_delay {*}$ctl -min 0 $ctl_scan_outputs

# other core_clk ports
# scan_en is not held by case analysis here. Its 4 ns input delay times it into every SE pin
# and clock gate test enable at 10 ns, and the paths that it selects, shift (1) and
# capture (0), are both timed at 10 ns.
set core_inputs [get_ports {rx_axis_tdata[*] rx_axis_tkeep[*] rx_axis_tlast rx_axis_tuser rx_axis_tvalid tx_axis_tready
    tod_time[*] scan_en}]
set core_outputs [get_ports {tx_axis_tdata[*] tx_axis_tkeep[*] tx_axis_tlast tx_axis_tvalid rx_axis_tready}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# other ctl_clk ports
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
    s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
    s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$ctl -max 4000 $axil_inputs
set_input_delay {*}$ctl -min 0 $axil_inputs
set_output_delay {*}$ctl -max 4000 $axil_outputs
set_output_delay {*}$ctl -min 0 $axil_outputs

# resets
set_input_delay {*}$core -max 4000 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$ctl -max 4000 [get_ports ctl_rst_n]
set_input_delay {*}$ctl -min 0 [get_ports ctl_rst_n]
