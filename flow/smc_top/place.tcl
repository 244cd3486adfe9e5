source [file join [file dirname [info script]] setup.tcl]

top_open 2_floorplan

# A clock gate takes its clock ahead of the registers behind it, by the gate
# and the gated branch (118 ps at SS at link 2's buffer on the layout of
# commit fdebe09). Ideal clocks leave that out, so the gates' enables are
# placed and repaired with the lead.
set gate_lead 100
set gate_clocks [get_pins -of_objects [get_cells * -filter "ref_name =~ ICG*"] -filter "direction == input && name == CLK"]
set_clock_latency -$gate_lead $gate_clocks
puts "place: [llength $gate_clocks] clock gates $gate_lead ps ahead"

# The response router registers each quadrant's response and sends it to all
# eight tiles. Its inputs come from the links in the inner corner, with 475 ps
# of budget, and its bus runs the length of the tile row. Its registers stand
# in the probe strip where the two ways are about equal, 420 um from the left
# edge, rather than in the corner where the placer would put them.
set router_box {400.0 16.0 440.0 46.0}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set router_region [odb::dbRegion_create $block resp_router]
$router_region setRegionType EXCLUSIVE
lassign [lmap value $router_box { expr {round($value * $dbu)} }] x0 y0 x1 y1
odb::dbBox_create $router_region $x0 $y0 $x1 $y1
set router_group [odb::dbGroup_create $router_region resp_router]
foreach inst [$block getInsts] {
  if {[string match u_resp_router.* [$inst getName]]} {
    $router_group addInst $inst
  }
}
puts "place: [llength [$router_group getInsts]] cells of the response router in $router_box"

# Links 2 and 3 leave by the left edge, some 330 um from the tiles' row. The
# placer put their output registers under the tiles, where the clock leaves
# run 70 to 110 ps behind the port budgets' reference, and after the routed
# rounds 88 outputs still missed by up to 22.9 ps with 120 to 400 ps of
# setup to spare at the registers' own inputs. They stand at the right edge
# of the left arm, between banks 0 and 2, which moves part of the wire into
# the paths from the pre-arbiters. Beside the ports, that path missed by 72 ps.
set out_box {176.0 60.0 214.0 90.0}
set out_region [odb::dbRegion_create $block link_out]
$out_region setRegionType INCLUSIVE
lassign [lmap value $out_box { expr {round($value * $dbu)} }] x0 y0 x1 y1
odb::dbBox_create $out_region $x0 $y0 $x1 $y1
set out_group [odb::dbGroup_create $out_region link_out]
foreach inst [$block getInsts] {
  if {[regexp {^g_link\\?\[[23]\\?\]\.u_link_arbiter\.out_q} [$inst getName]]} {
    $out_group addInst $inst
  }
}
puts "place: [llength [$out_group getInsts]] output registers of links 2 and 3 in $out_box"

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
