source [file join [file dirname [info script]] setup.tcl]

tile_open 2_floorplan

global_placement -timing_driven -density 0.75

# chains in placement order, then legal places for what stitching and repair add
scan_stitch [scan_cut [scan_serpentine [scan_flops] [expr {2 * $scan_chains}]] $scan_chains] scan_in scan_out 0 $build/scan_chains.tsv

# every port meets a buffer of its own, which the top's budgets assume
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

tile_save 3_place
report_stage 3_place
