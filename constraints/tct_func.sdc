# tct functional mode (ps, fF)

# clocks
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name ctl_clk -period 1882 -waveform {0 941} [get_ports ctl_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan enable
# The flow sets FLOW_SCAN_EN_FREE to leave scan_en free, so that placement and repair
# also see the shift paths into the scan inputs.
if {![info exists ::env(FLOW_SCAN_EN_FREE)] || !$::env(FLOW_SCAN_EN_FREE)} {
    # Functional mode holds scan_en low, which selects D on every scan flop
    set_case_analysis 0 [get_ports scan_en]
}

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

# MAC streams
set mac_inputs [get_ports {rx_axis_tdata[*] rx_axis_tkeep[*] rx_axis_tlast rx_axis_tuser rx_axis_tvalid tx_axis_tready}]
set mac_outputs [get_ports {tx_axis_tdata[*] tx_axis_tkeep[*] tx_axis_tlast tx_axis_tvalid rx_axis_tready}]
set_input_delay {*}$core -max 376 $mac_inputs
set_input_delay {*}$core -min 0 $mac_inputs
set_output_delay {*}$core -max 376 $mac_outputs
set_output_delay {*}$core -min 0 $mac_outputs

# time of day
set_input_delay {*}$core -max 518 [get_ports {tod_time[*]}]
set_input_delay {*}$core -min 0 [get_ports {tod_time[*]}]

# AXI4-Lite slave
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
    s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
    s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$ctl -max 850 $axil_inputs
set_input_delay {*}$ctl -min 0 $axil_inputs
set_output_delay {*}$ctl -max 850 $axil_outputs
set_output_delay {*}$ctl -min 0 $axil_outputs

# scan ports
# Chains 0 to 13 hold core_clk flops and chains 14 and 15 hold ctl_clk flops.
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set ctl_scan_inputs [get_ports {scan_in[14] scan_in[15]}]
set ctl_scan_outputs [get_ports {scan_out[14] scan_out[15]}]
set_input_delay {*}$core -max 470 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 470 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$ctl -max 470 $ctl_scan_inputs
set_input_delay {*}$ctl -min 0 $ctl_scan_inputs
set_output_delay {*}$ctl -max 470 $ctl_scan_outputs
set_output_delay {*}$ctl -min 0 $ctl_scan_outputs
if {[info exists ::env(FLOW_SCAN_EN_FREE)] && $::env(FLOW_SCAN_EN_FREE)} {
    # Flow only: scan_en changes while the clocks are stopped or shifting at 10 ns, so its
    # fan-out to every scan flop and clock gate gets six cycles here instead of one. Sign-off
    # holds scan_en at 0 in func, and shift times it from its pin with 4 ns of input delay
    # at 10 ns.
    set_multicycle_path -setup -end 6 -from [get_ports scan_en] -to [get_clocks core_clk]
    set_multicycle_path -hold -end 5 -from [get_ports scan_en] -to [get_clocks core_clk]
    set_multicycle_path -setup -end 3 -from [get_ports scan_en] -to [get_clocks ctl_clk]
    set_multicycle_path -hold -end 2 -from [get_ports scan_en] -to [get_clocks ctl_clk]
}

# asynchronous resets
set_input_delay {*}$core -max 470 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$ctl -max 470 [get_ports ctl_rst_n]
set_input_delay {*}$ctl -min 0 [get_ports ctl_rst_n]
set resets [get_ports {core_rst_n ctl_rst_n}]
# The reset pins are asynchronous and reach only their two-flop synchronizers, so their
# delay is bounded to one core_clk period from the pin, whatever the clock latency
set_max_delay 941 -ignore_clock_latency -from $resets
# No hold relation exists with an asynchronous pin, and the synchronizer absorbs a late edge
set_false_path -hold -from $resets
