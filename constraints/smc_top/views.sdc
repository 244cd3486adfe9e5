set core_period 952
set axi_period 1904
source [file join [file dirname [info script]] clocks.sdc]

# reset synchronizers in use
set_case_analysis 0 [get_ports scan_mode]

# The chip drives every input from its own cells, so the views are written without a driving cell,
# which the chip's timing would otherwise count twice.
source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]

# scan_en free and the chain ports without exceptions, so that the views carry the functional arcs and
# those of the chains side by side for the chip's modes
set_input_delay {*}$core -max 4500 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
