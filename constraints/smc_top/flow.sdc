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

# the scan ports change only at the 100 MHz shift rate, so their setup gets eleven core cycles and their
# hold stays at the usual edge; the timing views then keep the scan arcs that the top's shift mode needs
set_multicycle_path -setup 11 -from [get_ports {scan_en scan_in[*]}]
set_multicycle_path -hold 10 -from [get_ports {scan_en scan_in[*]}]
set_multicycle_path -setup 11 -to [get_ports {scan_out[*]}]
set_multicycle_path -hold 10 -to [get_ports {scan_out[*]}]
