set core_period 952
set axi_period 1904
source [file join [file dirname [info script]] clocks.sdc]

# reset synchronizers in use
set_case_analysis 0 [get_ports scan_mode]

# drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]

# scan_en stays free here, so that placement and repair see the shift paths
set_input_delay {*}$core -max 4500 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# The scan ports change only at the 10 ns shift rate, so setup gets a little over 10 ns in either domain and
# hold stays at the launch edge, where the shift paths are still repaired. Every count names -end, since a
# hold count in launch cycles, the default, would check the axi_clk flops 9.5 ns late.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_multicycle_path -setup -end 11 -from $scan_inputs -to [get_clocks core_clk]
set_multicycle_path -hold -end 10 -from $scan_inputs -to [get_clocks core_clk]
set_multicycle_path -setup -end 6 -from $scan_inputs -to [get_clocks axi_clk]
set_multicycle_path -hold -end 5 -from $scan_inputs -to [get_clocks axi_clk]
set_multicycle_path -setup -end 11 -to [get_ports {scan_out[*]}]
set_multicycle_path -hold -end 10 -to [get_ports {scan_out[*]}]
