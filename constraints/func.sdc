set core_period 6.25
set axi_period 12.5
source [file join [file dirname [info script]] common.sdc]

# MODE
# Functional mode: scan is off, so the clock gates follow their enables and
# both resets come from their synchronizers.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: the scan flops take their functional data.
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# CORE_CLK: TRANSMIT AND RECEIVE SAMPLES
set samples [get_ports {tx_valid tx_i[*] tx_q[*] rx_valid rx_i[*] rx_q[*]}]
set_input_delay {*}$core_outside -max 2.7 $samples
set_input_delay {*}$core_outside -min 0.0 $samples

# CORE_CLK: CANCELLED OUTPUT
set cancelled [get_ports {out_valid out_i[*] out_q[*]}]
set_output_delay {*}$core_outside -max 3.0 $cancelled
set_output_delay {*}$core_outside -min 0.0 $cancelled

# CORE_CLK: RESET
set_input_delay {*}$core_outside -max 2.7 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports rst_n]

# CORE_CLK: SCAN
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 2.7 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 3.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

# AXI_CLK: AXI4-LITE
set axi_inputs [get_ports {s_axi_aresetn s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi_outside -max 6.7 $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 6.7 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# AXI_CLK: SCAN
set_input_delay {*}$axi_outside -max 2.7 [get_ports {scan_in[7]}]
set_input_delay {*}$axi_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi_outside -max 3.0 [get_ports {scan_out[7]}]
set_output_delay {*}$axi_outside -min 0.0 [get_ports {scan_out[7]}]
