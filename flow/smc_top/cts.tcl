source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock.tcl]

top_open 3_place $timing_corners

# The tree builder would put the banks on a macro tree of their own, far
# ahead of the registers. Their clock pins come off the net here and are
# hung on the register tree once it stands.
set banks [top_macros fakeram7_64x256]
foreach bank $banks {
  [$bank findITerm clk] disconnect
}

# The tree is built of LVT buffers, since the tiles at the far end of the
# die set its latency.
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] {*}[layout_options clock_tree]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

clock_delay_tiles core_clk $delay_buffer [lindex $clock_buffers end]

# axi_clk shares its source with core_clk and crosses to it both ways
clock_balance axi_clk core_clk $delay_buffer

# each bank on the register tree, its clock ahead of the flops that drive it
set taps [clock_taps core_clk SS]
foreach bank $banks {
  clock_hang_macro $bank clk core_clk SS $bank_lead $taps [lindex $clock_buffers 0]
}
estimate_parasitics -placement
report_clock_arrivals $build/reports/4_cts.tree

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The tree builder's copies of a clock gate share one enable net, which no
# repair has buffered yet. The setup repair stalls on such a net (one of 14
# copies reached 643 ps of slew), so the design repair comes first.
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin {*}[layout_options hold_repair]
top_bypass_hold_pads $hold_margin
detailed_placement
check_placement

top_save 4_cts
report_clock_skew > $build/reports/4_cts.skew
report_clock_skew -include_internal_latency >> $build/reports/4_cts.skew
report_clock_arrivals $build/reports/4_cts.arrivals
report_hold_cells $build/reports/4_cts.hold
report_stage 4_cts
