source [file join [file dirname [info script]] setup.tcl]

top_open 5_grt $timing_corners 1

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/reports/5_route.drc -verbose 1

top_save 5_route
top_extract 5_route
report_clock_arrivals $build/reports/5_route.arrivals
report_stage 5_route
