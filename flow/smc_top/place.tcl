source [file join [file dirname [info script]] setup.tcl]

top_open 2_floorplan

global_placement -timing_driven -density 0.7

# The top's chains run core_clk flops first and axi_clk flops last, so only
# one chain passes between the two clocks, through a lockup latch.
set core_flops {}
set axi_flops {}
foreach flop [scan_flops] {
  if {[scan_clock_root $flop] eq "axi_clk"} {
    lappend axi_flops $flop
  } else {
    lappend core_flops $flop
  }
}
set order [concat [scan_serpentine $core_flops [expr {2 * $scan_chains}]] [scan_serpentine $axi_flops 2]]
scan_stitch [scan_cut $order $scan_chains] scan_in scan_out $first_scan_chain $build/scan_chains.tsv

# every port meets a buffer of its own
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

top_save 3_place
report_stage 3_place
