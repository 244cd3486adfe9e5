set core_period 10000
set axi_period 10000
source [file join [file dirname [info script]] clocks.sdc]

# chains shift, clock gates held open, reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]
