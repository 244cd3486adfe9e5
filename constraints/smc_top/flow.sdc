set core_period 952
set axi_period 1904
source [file join [file dirname [info script]] clocks.sdc]

# reset synchronizers in use
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]

# scan_en stays free here, so that placement and repair see the shift paths
set_input_delay {*}$core -max 4500 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# the scan ports change only at the 100 MHz shift rate, so at speed only their hold is repaired
set_false_path -setup -from [get_ports {scan_en scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
