source [file join [file dirname [info script]] setup.tcl]

top_open 4_cts $timing_corners 1
global_connect

# M2 and M3 carry most pin access, so their capacity counts for less
set_global_routing_layer_adjustment M2-M3 0.4
set_global_routing_layer_adjustment M4-M7 0.2
global_route -congestion_report_file $build/reports/5_grt.congestion

estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin {*}[layout_options hold_repair]
detailed_placement
global_route -end_incremental
check_placement

top_save 5_grt
report_clock_arrivals $build/reports/5_grt.arrivals
report_hold_cells $build/reports/5_grt.hold
report_stage 5_grt
