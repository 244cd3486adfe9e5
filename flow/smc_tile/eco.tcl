source [file join [file dirname [info script]] setup.tcl]

tile_open 5_route 1 $repair_corners 1

# Late repairs on extracted wires. Only the quadrant valid outputs behind the
# local reset stage come near the slow corner's limit, so the round asks for
# a margin there and pads hold at the fast corner where extraction took it.
set eco_setup_margin 15
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $build/reports/5_eco.drc -verbose 1

tile_save 5_eco
tile_extract 5_eco
report_clock_skew > $build/reports/5_eco.skew
report_stage 5_eco
tile_corner_report 5_eco
