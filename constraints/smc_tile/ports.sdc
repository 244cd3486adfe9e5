# loads
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# home slice, through the top's port buffers
set home_in [get_ports {probe_valid probe_data[*]}]
set home_out [get_ports {probe_ready cresp_valid cresp_data[*]}]
set_input_delay {*}$core -max 440 $home_in
set_input_delay {*}$core -min 0 $home_in
set_output_delay {*}$core -max 440 $home_out
set_output_delay {*}$core -min 0 $home_out

# quadrant probes, a handshake with the pre-arbiter within one cycle
set_output_delay {*}$core -max 750 [get_ports {qprobe_valid[*]}]
set_output_delay {*}$core -min 0 [get_ports {qprobe_valid[*]}]
set_input_delay {*}$core -max 515 [get_ports {qprobe_ready[*]}]
set_input_delay {*}$core -min 0 [get_ports {qprobe_ready[*]}]

# probe data, at the pre-arbiter's grant multiplexer no later than its select
set_output_delay {*}$core -max 650 [get_ports {qprobe_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {qprobe_data[*]}]

# partial responses from the response router, whose valid is decoded per tile behind its register
set_input_delay {*}$core -max 530 [get_ports {presp_valid[*]}]
set_input_delay {*}$core -min 0 [get_ports {presp_valid[*]}]
set_input_delay {*}$core -max 510 [get_ports {presp_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {presp_data[*]}]

# slot commands to and from the data path
set slot_out [get_ports {slot_rsv_valid slot_rsv_index[*] slot_rel_valid slot_rel_index[*] slot_ret_valid slot_ret_index[*]}]
set slot_in [get_ports {slot_ret_ready slot_free_valid slot_free_index[*]}]
set_output_delay {*}$core -max 600 $slot_out
set_output_delay {*}$core -min 0 $slot_out
set_input_delay {*}$core -max 530 $slot_in
set_input_delay {*}$core -min 0 $slot_in

# synchronized reset and probe hold, from registers in the left arm
set_input_delay {*}$core -max 650 [get_ports {rst_n probe_hold}]
set_input_delay {*}$core -min 0 [get_ports {rst_n probe_hold}]

# idle and events, to the bist controller and counters in the left arm
set control_out [get_ports {tile_idle evt_probe evt_cresp evt_resp_drop[*]}]
set_output_delay {*}$core -max 630 $control_out
set_output_delay {*}$core -min 0 $control_out

# chains, through the top's scan ports and its wires across the die
set_input_delay {*}$core -max 5200 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 5200 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
