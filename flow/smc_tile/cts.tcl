source [file join [file dirname [info script]] setup.tcl]

tile_open 3_place 0 $repair_corners

# Clock wires are estimated on M5, where the tree runs, in place of the
# kit's mean of all layers, which makes them three times as resistive.
set_wire_rc -clock -layer M5

# The skew is held well under the specification's 60 ps within a tile, since
# the tree would otherwise spend it on data paths.
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] -max_skew $clock_skew_limit
set_propagated_clock [all_clocks]

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# setup at the slow corner, hold at both, scan shift paths included
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

tile_save 4_cts
report_clock_skew > $build/reports/4_cts.skew
report_stage 4_cts
