set core_period 952
set axi_period 1904
source [file join [file dirname [info script]] clocks.sdc]

# chains idle, clock gates follow their enables, reset synchronizers in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

set owner [get_pins -of_objects [get_cells u_bist_ctrl.testing*] -filter "direction == output"]
# the march owns the banks, so they see only the collar's test inputs
# (assertion banks_idle_while_owned: no functional bank access while bist_owns_banks is high)
set_case_analysis [expr {[get_property $owner lib_pin_name] eq "QN" ? 0 : 1}] $owner

# drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]

# the chain ports carry data only while shifting, which the shift mode times
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
