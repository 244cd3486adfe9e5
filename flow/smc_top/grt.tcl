source [file join [file dirname [info script]] setup.tcl]

top_open 4_cts $timing_corners 1
global_connect

# M2 and M3 carry most pin access, so their capacity counts for less
set_global_routing_layer_adjustment M2-M3 0.4
set_global_routing_layer_adjustment M4-M7 0.2
# The clock nets are routed first, the others after them. Routed together, the
# clock nets that cross the crowded strip under the tiles' row took up to two
# and a half times their span, over the tiles and back, and put one side of
# the tree 250 ps behind the other.
set block [ord::get_db_block]
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {CLOCK POWER GROUND}} {
    $net setSpecial
    lappend held_nets $net
  }
}
global_route -congestion_report_file $build/reports/5_grt.congestion
foreach net $held_nets {
  $net clearSpecial
}
global_route -start_incremental
global_route -end_incremental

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
