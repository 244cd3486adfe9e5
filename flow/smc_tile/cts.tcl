source [file join [file dirname [info script]] setup.tcl]

tile_open 3_place

# Clock wires are estimated on M5, where the tree runs, in place of the
# kit's mean of all layers, which makes them three times as resistive.
set_wire_rc -clock -layer M5

# The skew is held well under the specification's 60 ps within a tile, since
# the tree would otherwise spend it on data paths.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -root_buf BUFx12f_ASAP7_75t_R -max_skew 40
set_propagated_clock [all_clocks]

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

tile_save 4_cts
report_clock_skew > $build/reports/4_cts.skew
report_stage 4_cts
