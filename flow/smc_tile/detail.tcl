source [file join [file dirname [info script]] setup.tcl]

tile_open 5_grt 1 $repair_corners

detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $build/reports/5_route.drc -verbose 1

tile_save 5_route
tile_extract 5_route
report_clock_skew > $build/reports/5_route.skew
report_stage 5_route
tile_corner_report 5_route
