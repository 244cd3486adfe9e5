set core_period 10000
source [file join [file dirname [info script]] clocks.sdc]

# chains shift, clock gates held open
set_case_analysis 1 [get_ports scan_en]

# the top holds the synchronized reset released while scan_mode is high
# (bench assertion reset_released_in_scan in the top)
set_case_analysis 1 [get_ports rst_n]

source [file join [file dirname [info script]] ports.sdc]
