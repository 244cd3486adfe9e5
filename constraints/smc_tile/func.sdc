set core_period 952
source [file join [file dirname [info script]] clocks.sdc]

# chains idle, clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
source [file join [file dirname [info script]] ports.sdc]

# the chain ports carry data only while shifting, which the shift mode times
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
