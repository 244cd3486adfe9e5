source [file join [file dirname [info script]] setup.tcl]

tile_open 4_cts 1 $repair_corners

# M2 and M3 carry most pin access, so their capacity counts for less
set_global_routing_layer_adjustment M2-M3 0.4
set_global_routing_layer_adjustment M4-M6 0.2
global_route -congestion_report_file $build/reports/5_grt.congestion

# repairs on global routes, rerouted where cells changed
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

tile_save 5_grt
report_clock_skew > $build/reports/5_grt.skew
report_stage 5_grt
