set core_period 952
source [file join [file dirname [info script]] clocks.sdc]
source [file join [file dirname [info script]] ports.sdc]

# scan_en and the chain ports stay free here, so that placement and repair see the shift paths
set scan_in_ports [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max 5200 $scan_in_ports
set_input_delay {*}$core -min 0 $scan_in_ports
set_output_delay {*}$core -max 5200 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# the chain ports change only at the 100 MHz shift rate, so at speed only their hold is repaired
set_false_path -setup -from $scan_in_ports
set_false_path -setup -to [get_ports {scan_out[*]}]
