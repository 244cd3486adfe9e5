source [file join [file dirname [info script]] setup.tcl]

kit_read_lef
read_lef $::env(RAM_LEF)
read_lef $::env(TILE_VIEW_DIR)/smc_tile.lef
kit_read_liberty SS
read_liberty $::env(RAM_LIB)
read_liberty $::env(TILE_VIEW_DIR)/smc_tile_ss.lib
read_verilog $build/synth/$design.v
link_design $design

scan_swap_flops scan_en $scan_excluded

read_sdc $sdc
kit_settings

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set tiles [top_macros smc_tile]
set banks [top_macros fakeram7_64x256]
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set site [[$inst getMaster] getSite]
    break
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]

set tile_y $probe_strip
set arm_height [expr {$tile_y + $tile_height + $port_strip}]
puts "floorplan: notch from ($arm_width, [format %.3f $arm_height]) to ($die_width, $die_height)"

set margin $core_margin
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width 0 $die_width $arm_height $arm_width $arm_height $arm_width $die_height 0 $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] $margin \
    [expr {$die_width - $margin}] [expr {$arm_height - $margin}] [expr {$arm_width - $margin}] [expr {$arm_height - $margin}] \
    [expr {$arm_width - $margin}] [expr {$die_height - $margin}] $margin [expr {$die_height - $margin}]]
kit_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

# Macros stand on a grid common to the tracks of every vertical layer, so
# that the tiles' pins and the top's tracks line up, and on whole rows in y.
set x_step [expr {double([top_vertical_track_step]) / $dbu}]

# tiles in one row, all facing the same way
set tile_pitch [expr {ceil(($tile_width + $tile_channel) / $x_step) * $x_step}]
set tile_x [expr {ceil(($arm_width + $corner_gap) / $x_step) * $x_step}]
set tile_row_end [expr {$tile_x + ([llength $tiles] - 1) * $tile_pitch + $tile_width}]
if {$tile_row_end > $die_width - $core_margin} {
  error "the tile row ends at $tile_row_end, beyond the die"
}
puts "floorplan: tiles [format %.3f $tile_width] x [format %.3f $tile_height] at a pitch of [format %.3f $tile_pitch], row from [format %.3f $tile_x] to [format %.3f $tile_row_end]"
set slice 0
foreach tile $tiles {
  set x [expr {$tile_x + $slice * $tile_pitch}]
  place_macro -macro_name [$tile getName] -location [list $x $tile_y] -orientation R0 -exact
  $tile setPlacementStatus FIRM
  incr slice
}

# Bank b stands in row b/2, even banks in the column nearer the notch edge.
# Its pins lie on M4 along the edge that faces the data path. The placement
# moves each bank up onto the M4 tracks, and across the left side of its
# pins stands on the common track grid. A mirrored bank has its pins on its
# right edge, so that grid is taken from the left side of those pins.
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set pin_box [[lindex [[$bank_master findMTerm clk] getMPins] 0] getBBox]
set pin_left [expr {double([$pin_box xMin]) / $dbu}]
set pin_right [expr {double([$pin_box xMax]) / $dbu}]
set bank_index 0
foreach bank $banks {
  set row [expr {$bank_index / 2}]
  set column [expr {1 - $bank_index % 2}]
  set orientation [expr {$column == 0 ? "MY" : "R0"}]
  set offset [expr {$orientation eq "MY" ? $bank_width - $pin_right : $pin_left}]
  set x [expr {ceil(([lindex $bank_columns $column] + $offset) / $x_step) * $x_step - $offset}]
  set y [expr {round([lindex $bank_rows $row] / $row_height) * $row_height}]
  place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orientation
  $bank setPlacementStatus FIRM
  incr bank_index
}

kit_taps $macro_halo

source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] pdn.tcl]

top_save 2_floorplan
report_stage 2_floorplan
