source [file join [file dirname [info script]] setup.tcl]

kit_read_lef
kit_read_liberty SS
read_verilog $build/synth/$design.v
link_design $design

# Scan flops go in before sizing, since they are a quarter larger. The local
# reset stage stays a plain flop and off the chains.
scan_swap_flops scan_en {reset_n*}

read_sdc $sdc
kit_settings

# core from the cell area, at the width that the top's row of tiles allows
set block [ord::get_db_block]
set cell_area 0.0
set site NULL
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [report_area_um2 $master]}]
  if {$site eq "NULL"} {
    set site [$master getSite]
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set sites [expr {int(($tile_width - 2 * $core_margin_x) / $site_width)}]
set core_width [expr {$sites * $site_width}]
set rows [expr {int(ceil($cell_area / $utilization / $core_width / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts "floorplan: cells [format %.1f $cell_area] um2, core $sites sites x $rows rows, die [format %.3f $die_width] x [format %.3f $die_height] um"

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
kit_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers
kit_taps

# home side up: probes in and combined responses out on the top edge
set top_pins [concat [pins_named probe_valid probe_ready probe_data*] [pins_named cresp_*]]
pins_on_edge top $top_pins
pins_in_order [pins_named probe_valid probe_ready probe_data*]
pins_in_order [pins_named cresp_*]

# quadrant probes and responses on the bottom edge, one bundle a quadrant, then slots and control
set bottom_pins {}
for {set quadrant 0} {$quadrant < 4} {incr quadrant} {
  set bundle [concat \
    [list "qprobe_valid\[$quadrant\]" "qprobe_ready\[$quadrant\]"] \
    [pins_bits qprobe_data [expr {80 * $quadrant}] [expr {80 * $quadrant + 79}]] \
    [list "presp_valid\[$quadrant\]" "evt_resp_drop\[$quadrant\]"] \
    [pins_bits presp_data [expr {48 * $quadrant}] [expr {48 * $quadrant + 47}]]]
  pins_in_order $bundle
  set bottom_pins [concat $bottom_pins $bundle]
}
set control_pins [pins_named slot_* probe_hold tile_idle evt_probe evt_cresp scan_* core_clk rst_n]
pins_in_order $control_pins
set bottom_pins [concat $bottom_pins $control_pins]
pins_on_edge bottom $bottom_pins
pins_check_assigned [concat $top_pins $bottom_pins]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -exclude left:* -exclude right:* -corner_avoidance 1.0

source [file join [file dirname [info script]] pdn.tcl]

tile_save 2_floorplan
report_stage 2_floorplan
