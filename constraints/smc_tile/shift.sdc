set core_period 10000
source [file join [file dirname [info script]] clocks.sdc]

# chains shift, clock gates held open
set_case_analysis 1 [get_ports scan_en]

# the top holds the synchronized reset released while scan_mode is high
# (assertion reset_released_in_scan in the top)
set_case_analysis 1 [get_ports rst_n]

# drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
source [file join [file dirname [info script]] ports.sdc]
