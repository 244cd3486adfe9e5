set core_period 952
source [file join [file dirname [info script]] clocks.sdc]

# The top drives every tile input from its own cells, so the views are written without a driving cell,
# which the top's timing would otherwise count twice.
source [file join [file dirname [info script]] ports.sdc]

# scan_en free and the chain ports without exceptions, so that the views carry the functional arcs and
# those of the chains side by side for the top's modes
set_input_delay {*}$core -max 5200 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
