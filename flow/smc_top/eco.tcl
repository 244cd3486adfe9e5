source [file join [file dirname [info script]] setup.tcl]

top_open 5_route $timing_corners 1
top_extract $build/5_route.spef

# repairs on extracted wires, routed again where cells changed
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $routed_setup_margin
repair_timing -hold -hold_margin $routed_hold_margin {*}[layout_options hold_repair]
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/reports/5_eco.drc -verbose 1

top_save 5_eco
top_extract $build/5_eco.spef
report_hold_cells $build/reports/5_eco.hold
report_stage 5_eco
