set core_period 952
source [file join [file dirname [info script]] clocks.sdc]
source [file join [file dirname [info script]] ports.sdc]

# scan_en stays free here, so that placement and repair see the shift paths
set_input_delay {*}$core -max 5200 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# the scan ports change only at the 100 MHz shift rate, so at speed only their hold is repaired
set_false_path -setup -from [get_ports {scan_en scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
