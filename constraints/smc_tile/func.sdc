set core_period 952
source [file join [file dirname [info script]] clocks.sdc]

# chains idle, clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]

# the chain outputs are only observed while shifting, which the shift mode times
set_false_path -to [get_ports {scan_out[*]}]
