set core_period 40.0
set axi_period 40.0
source [file join [file dirname [info script]] common.sdc]

# MODE
# Shift mode: scan holds every clock gate open and takes both resets straight
# from their ports.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# CORE_CLK: SAMPLES, RESET AND SCAN
set core_inputs [get_ports {tx_valid tx_i[*] tx_q[*] rx_valid rx_i[*] rx_q[*] rst_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {out_valid out_i[*] out_q[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 10.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# AXI_CLK: AXI4-LITE AND SCAN
set axi_inputs [get_ports {s_axi_aresetn s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready scan_in[7]}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] scan_out[7]}]
set_input_delay {*}$axi_outside -max 10.0 $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 10.0 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs
