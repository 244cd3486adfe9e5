# The router takes the notch for a wide obstruction, so pins on its two
# edges end two tracks short of it, beyond the 72 nm that wide metal asks.
set notch_setback 0.096

# home probes and combined responses of slice s on the horizontal notch edge,
# each straight above the pin of tile s that it reaches
set home_pins [pins_named home_probe_valid* home_probe_ready* home_probe_data* home_cresp_*]
foreach name $home_pins {
  set net [[$block findBTerm $name] getNet]
  set tile_pin NULL
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] eq $tile_master} {
      set tile_pin $iterm
    }
  }
  if {$tile_pin eq "NULL"} {
    error "$name reaches no tile"
  }
  set box [$tile_pin getBBox]
  set layer [[lindex [[lindex [[$tile_pin getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set width [expr {double([$layer getWidth]) / $dbu}]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  place_pin -pin_name $name -layer [$layer getName] -location [list $x [expr {$arm_height - $notch_setback - 2 * $width}]] \
    -pin_size [list $width [expr {4 * $width}]]
}

# data returns of all slices on the vertical notch edge beside the banks, slice 0 lowest
set return_pins {}
for {set slice 0} {$slice < 8} {incr slice} {
  lappend return_pins "home_ret_valid\[$slice\]" "home_ret_ready\[$slice\]"
  set return_pins [concat $return_pins [pins_bits home_ret_data [expr {256 * $slice}] [expr {256 * $slice + 255}]]]
}
pins_place_along $return_pins M4 [expr {$arm_width - $notch_setback}] -1 [expr {$arm_height + $core_margin}] 2

proc link_pins {link} {
  concat \
    [list "quad_probe_valid\[$link\]" "quad_probe_credit\[$link\]"] \
    [pins_bits quad_probe_data [expr {80 * $link}] [expr {80 * $link + 79}]] \
    [list "quad_resp_valid\[$link\]"] \
    [pins_bits quad_resp_data [expr {48 * $link}] [expr {48 * $link + 47}]] \
    [list "quad_data_valid\[$link\]" "quad_data_credit\[$link\]"] \
    [pins_bits quad_data_tag [expr {9 * $link}] [expr {9 * $link + 8}]] \
    [pins_bits quad_data_data [expr {256 * $link}] [expr {256 * $link + 255}]]
}

# links 0 and 1 on the bottom edge, centred under the inner corner
set bottom_pins [concat [link_pins 0] [link_pins 1]]
set track_um 0.048
set bottom_start [expr {$arm_width - [llength $bottom_pins] * $track_um}]
pins_place_along $bottom_pins M5 0 1 $bottom_start 2

# links 2 and 3 on the left edge beside the bottom arm, control and test above them
set link_pins [concat [link_pins 2] [link_pins 3]]
pins_place_along $link_pins M4 0 1 [expr {$probe_strip / 2}] 2
set control_pins [concat \
  [pins_named core_clk axi_clk core_rst_n axi_rst_n] \
  [pins_named s_axi_*] \
  [pins_named tap_*] \
  [pins_named scan_en scan_mode scan_in* scan_out*]]
pins_place_along $control_pins M4 0 1 [expr {$arm_height + $core_margin}] 2

pins_check_assigned [concat $home_pins $return_pins $bottom_pins $link_pins $control_pins]
