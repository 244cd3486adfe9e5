set core_period 952
source [file join [file dirname [info script]] clocks.sdc]

# drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
source [file join [file dirname [info script]] ports.sdc]

# scan_en stays free here, so that placement and repair see the shift paths
set_input_delay {*}$core -max 5200 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# The scan ports change only at the 10 ns shift rate. Setup gets eleven cycles of the capturing clock, and
# hold, counted in the same clock, stays at the launch edge so that the shift paths are still repaired.
set_multicycle_path -setup -end 11 -from [get_ports {scan_en scan_in[*]}]
set_multicycle_path -hold -end 10 -from [get_ports {scan_en scan_in[*]}]
set_multicycle_path -setup -end 11 -to [get_ports {scan_out[*]}]
set_multicycle_path -hold -end 10 -to [get_ports {scan_out[*]}]
