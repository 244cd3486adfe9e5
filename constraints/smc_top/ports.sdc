# loads
set_load 5 [all_outputs]

# each tile ties the reserved bits of its combined response low, and its timing view has no arc to them
set reserved {}
foreach bit {90 91 92 93 94 95} {
  lappend reserved "g_tile\[*\].u_tile/cresp_data\[$bit\]"
}
set_case_analysis 0 [get_pins $reserved]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]
set tck [at_mean_arrival tck]

# home slices
set home_in [get_ports {home_probe_valid[*] home_probe_data[*] home_ret_ready[*]}]
set home_out [get_ports {home_probe_ready[*] home_cresp_valid[*] home_cresp_data[*] home_ret_valid[*] home_ret_data[*]}]
set_input_delay {*}$core -max 380 $home_in
set_input_delay {*}$core -min 0 $home_in
set_output_delay {*}$core -max 380 $home_out
set_output_delay {*}$core -min 0 $home_out

# quadrant links
set quad_in [get_ports {quad_probe_credit[*] quad_resp_valid[*] quad_resp_data[*] quad_data_valid[*] quad_data_data[*] quad_data_tag[*]}]
set quad_out [get_ports {quad_probe_valid[*] quad_probe_data[*] quad_data_credit[*]}]
set_input_delay {*}$core -max 475 $quad_in
set_input_delay {*}$core -min 0 $quad_in
set_output_delay {*}$core -max 475 $quad_out
set_output_delay {*}$core -min 0 $quad_out

# axi4-lite slave
set axi_in [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi -max 860 $axi_in
set_input_delay {*}$axi -min 0 $axi_in
set_output_delay {*}$axi -max 860 $axi_out
set_output_delay {*}$axi -min 0 $axi_out

# tap, with trst_n timed as recovery and removal at the tap's flops
set tap_in [get_ports {tap_tms tap_tdi tap_trst_n}]
set_input_delay {*}$tck -max 16000 $tap_in
set_input_delay {*}$tck -min 0 $tap_in
set_output_delay {*}$tck -max 16000 [get_ports tap_tdo]
set_output_delay {*}$tck -min 0 [get_ports tap_tdo]

# chains
set_input_delay {*}$core -max 4500 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 4500 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
