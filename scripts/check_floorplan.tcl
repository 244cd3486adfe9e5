set design $::env(CHECK_BLOCK)
set root [file normalize [file join [file dirname [info script]] ..]]

# Targets of each level. Sides name an edge of the die's outline: bottom,
# top, left and right, or the horizontal and vertical edges of a notch. Links
# give the side of each quadrant link's share of the quad_ buses, slices the
# tile that each slice's home pins must stand above. Macros give each master's
# orientation, whether they stand in one row and the widest channel between
# them, or that their pin edges face the group's middle. Chains give the
# first chain, the count, the most flops in one and their spread.
set targets {
  smc_tile {
    sides {
      top {probe_valid probe_ready probe_data* cresp_*}
      bottom {qprobe_* presp_* slot_* probe_hold tile_idle evt_* scan_* core_clk rst_n}
    }
    utilization {66.0 72.0}
    keepout 0.0
    chains {0 8 1400 0.02}
  }
  smc_top {
    sides {
      notch_horizontal {home_probe_* home_cresp_*}
      notch_vertical {home_ret_*}
      left {s_axi_* tap_* scan_* core_clk axi_clk core_rst_n axi_rst_n}
    }
    links {quad_* {bottom bottom left left}}
    slices {{home_probe_* home_cresp_*} smc_tile}
    macros {
      smc_tile {orientation R0 row 1 channel 10.0}
      fakeram7_64x256 {facing middle}
    }
    keepout 2.0
    chains {64 8 1400 0.02}
  }
}

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc pass {message} {
  puts "ok   $message"
}

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set target [dict get $targets $design]

# routing layers of the flow against the limits
proc layer_level {name} {
  [[ord::get_db_tech] findLayer $name] getRoutingLevel
}
proc setting {file pattern} {
  set in [open $file]
  set text [read $in]
  close $in
  if {![regexp -line -- $pattern $text -> value]} {
    error "no match for $pattern in $file"
  }
  return $value
}
set limits $root/signoff/$design.limits.toml
set top_layer [setting $limits {^top_layer\s*=\s*"(\w+)"}]
set top_supply_layer [setting $limits {^top_supply_layer\s*=\s*"(\w+)"}]
set signal_layers [setting $root/flow/$design/setup.tcl {^set signal_layers\s+(\S+)}]
set clock_layers [setting $root/flow/$design/setup.tcl {^set clock_layers\s+(\S+)}]
set in [open $root/flow/$design/pdn.tcl]
set grid_text [read $in]
close $in
if {![regexp -- {-pins\s+(\w+)} $grid_text -> grid_pins]} {
  set grid_pins ""
  foreach {match layer} [regexp -all -inline -- {-layer\s+(M\d+)} $grid_text] {
    if {$grid_pins eq "" || [layer_level $layer] > [layer_level $grid_pins]} {
      set grid_pins $layer
    }
  }
}
foreach {name range} [list signal $signal_layers clock $clock_layers] {
  set highest [lindex [split $range -] 1]
  if {[layer_level $highest] > [layer_level $top_layer]} {
    fail "the flow routes $name nets up to $highest, above $top_layer"
  } else {
    pass "$name routing up to $highest, limit $top_layer"
  }
}
set highest_strap ""
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && ($highest_strap eq "" || [[$box getTechLayer] getRoutingLevel] > [layer_level $highest_strap])} {
        set highest_strap [[$box getTechLayer] getName]
      }
    }
  }
}
if {$grid_pins ne $top_supply_layer || $highest_strap ne $top_supply_layer} {
  fail "the grid reaches $grid_pins in the flow and $highest_strap in the layout, the limits ask for $top_supply_layer"
} else {
  pass "the grid ends on $top_supply_layer"
}

# routed wires, where there are any, stay under the top layer
set top_level [layer_level $top_layer]
set high_nets {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step in [list $odb::dbWireDecoder_BTERM $odb::dbWireDecoder_ITERM $odb::dbWireDecoder_RULE]} {
      continue
    }
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
      lappend high_nets [$net getName]
      break
    }
  }
}
if {[llength $high_nets] > 0} {
  fail "[llength $high_nets] signal nets routed above $top_layer: [lrange $high_nets 0 4]"
} else {
  pass "no signal wire above $top_layer"
}

# ports on their sides, and supply pins on their layer
proc outline {} {
  set points [[[ord::get_db_block] getDieAreaPolygon] getPoints]
  set outline {}
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend outline [list [$point getX] [$point getY]]
  }
  if {[lindex $outline 0] eq [lindex $outline end]} {
    set outline [lrange $outline 0 end-1]
  }
  return $outline
}

# each edge of the outline with its name
proc outline_edges {outline} {
  set xs [lmap point $outline { lindex $point 0 }]
  set ys [lmap point $outline { lindex $point 1 }]
  set low_x [tcl::mathfunc::min {*}$xs]
  set high_x [tcl::mathfunc::max {*}$xs]
  set low_y [tcl::mathfunc::min {*}$ys]
  set high_y [tcl::mathfunc::max {*}$ys]
  set edges {}
  set count [llength $outline]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $outline $index] x1 y1
    lassign [lindex $outline [expr {($index + 1) % $count}]] x2 y2
    if {$y1 == $y2} {
      set name [expr {$y1 == $low_y ? "bottom" : ($y1 == $high_y ? "top" : "notch_horizontal")}]
    } else {
      set name [expr {$x1 == $low_x ? "left" : ($x1 == $high_x ? "right" : "notch_vertical")}]
    }
    lappend edges [list $name $x1 $y1 $x2 $y2]
  }
  return $edges
}

proc side_of {box edges} {
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest ""
  set least Inf
  foreach edge $edges {
    lassign $edge name x1 y1 x2 y2
    set along_x [expr {min(max($x, min($x1, $x2)), max($x1, $x2))}]
    set along_y [expr {min(max($y, min($y1, $y2)), max($y1, $y2))}]
    set distance [expr {hypot($x - $along_x, $y - $along_y)}]
    if {$distance < $least} {
      set least $distance
      set nearest $name
    }
  }
  return $nearest
}

proc inside_outline {x y outline} {
  set inside 0
  set count [llength $outline]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $outline $index] x1 y1
    lassign [lindex $outline [expr {($index + 1) % $count}]] x2 y2
    if {$x1 == $x2 && $x1 > $x && (($y1 > $y) != ($y2 > $y))} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

proc bus_parts {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    return [list $bus $bit]
  }
  list $name 0
}

set outline [outline]
set edges [outline_edges $outline]
set bus_width [dict create]
foreach bterm [$block getBTerms] {
  dict incr bus_width [lindex [bus_parts [$bterm getName]] 0]
}

# macros of a master, by the index in their name
proc macros_of {master_name} {
  if {[info exists ::macros_by_master($master_name)]} {
    return $::macros_by_master($master_name)
  }
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      regexp {\[(\d+)\\?\]} [$inst getName] -> index
      lappend found [list $index $inst]
    }
  }
  set ::macros_by_master($master_name) [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

set wrong_side {}
set away {}
set unplaced {}
set high_pins {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  set supply [expr {$net ne "NULL" && [$net getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$supply && [[$box getTechLayer] getName] ne $top_supply_layer} {
        lappend high_pins "$name on [[$box getTechLayer] getName]"
      }
      if {!$supply && $level > [layer_level $top_layer]} {
        lappend high_pins "$name on [[$box getTechLayer] getName]"
      }
    }
  }
  if {$supply} {
    continue
  }
  set expected ""
  dict for {side patterns} [dict get $target sides] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  lassign [bus_parts $name] bus bit
  if {[dict exists $target links]} {
    lassign [dict get $target links] pattern link_sides
    if {[string match $pattern $name]} {
      set link [expr {$bit / ([dict get $bus_width $bus] / [llength $link_sides])}]
      set expected [lindex $link_sides $link]
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced $name
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set side [side_of $box $edges]
  incr checked
  if {$side ne $expected} {
    lappend wrong_side "$name on $side, expected [expr {$expected eq {} ? {no side} : $expected}]"
  }
  if {[dict exists $target slices]} {
    lassign [dict get $target slices] patterns master_name
    foreach pattern $patterns {
      if {![string match $pattern $name]} {
        continue
      }
      set macros [macros_of $master_name]
      set slice [expr {$bit / ([dict get $bus_width $bus] / [llength $macros])}]
      set tile_box [[lindex $macros $slice] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$x < [$tile_box xMin] || $x > [$tile_box xMax]} {
        lappend away "$name not above [[lindex $macros $slice] getName]"
      }
    }
  }
}
if {[llength $unplaced] > 0} {
  fail "[llength $unplaced] ports not placed: [lrange $unplaced 0 9]"
}
if {[llength $wrong_side] > 0} {
  fail "[llength $wrong_side] ports on a wrong side: [lrange $wrong_side 0 9]"
} else {
  pass "$checked ports on their sides"
}
if {[dict exists $target slices]} {
  if {[llength $away] > 0} {
    fail "[llength $away] home pins not above their tile: [lrange $away 0 9]"
  } else {
    pass "home pins above the tile of their slice"
  }
}
if {[llength $high_pins] > 0} {
  fail "pins on a wrong layer: [lrange $high_pins 0 9]"
} else {
  pass "pin layers within the limits"
}

# cells inside the core rows and the outline, clear of macros and their halos
set core [$block getCoreArea]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set keepout [expr {round([dict get $target keepout] * $dbu) - 1}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
      [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
  }
}
set cell_area 0.0
set outside {}
set too_close {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend outside "[$inst getName] unplaced"
    continue
  }
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {![inside_outline $centre_x $centre_y $outline]} {
    lappend outside [$inst getName]
    continue
  }
  if {[$master isBlock]} {
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
  foreach macro $macro_boxes {
    lassign $macro x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      lappend too_close [$inst getName]
    }
  }
  # fill only pads out the rows, so a routed and filled layout counts as it was placed
  if {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
if {[llength $outside] > 0} {
  fail "[llength $outside] cells outside the core or the outline: [lrange $outside 0 9]"
} else {
  pass "every cell placed inside the core and the outline"
}
if {[llength $too_close] > 0} {
  fail "[llength $too_close] cells within [dict get $target keepout] um of a macro: [lrange $too_close 0 9]"
} elseif {[llength $macro_boxes] > 0} {
  pass "no cell within [dict get $target keepout] um of a macro"
}
set utilization [expr {100.0 * $cell_area / $row_area}]
# The utilization target is the floorplan's. A routed layout carries the
# tree, hold buffers and repair on top of it, so its figure is only reported.
set judge_utilization 1
if {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)} {
  set judge_utilization 0
}
if {[dict exists $target utilization] && $judge_utilization} {
  lassign [dict get $target utilization] least most
  if {$utilization < $least || $utilization > $most} {
    fail "utilization [format %.1f $utilization]%, target $least to $most%"
  } else {
    pass "utilization [format %.1f $utilization]%, target $least to $most%"
  }
} else {
  puts "note utilization [format %.1f $utilization]% of the rows"
}

# macro orientation and arrangement
proc pins_on_left {master} {
  set least Inf
  set most -Inf
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        set least [expr {min($least, [$box xMin])}]
        set most [expr {max($most, [$box xMax])}]
      }
    }
  }
  expr {$most < [$master getWidth] / 2}
}
if {[dict exists $target macros]} {
  dict for {master_name rules} [dict get $target macros] {
    set macros [macros_of $master_name]
    if {[llength $macros] == 0} {
      fail "no $master_name placed"
      continue
    }
    if {[dict exists $rules orientation]} {
      set turned [lsearch -all -inline -not [lmap macro $macros { $macro getOrient }] [dict get $rules orientation]]
      if {[llength $turned] > 0} {
        fail "[llength $turned] $master_name not in [dict get $rules orientation]"
      } else {
        pass "every $master_name in [dict get $rules orientation]"
      }
    }
    if {[dict exists $rules row]} {
      set rows [lsort -unique [lmap macro $macros { [$macro getBBox] yMin }]]
      set boxes [lsort -integer -index 0 [lmap macro $macros { list [[$macro getBBox] xMin] [[$macro getBBox] xMax] }]]
      set widest 0
      for {set index 1} {$index < [llength $boxes]} {incr index} {
        set gap [expr {[lindex $boxes $index 0] - [lindex $boxes [expr {$index - 1}] 1]}]
        set widest [expr {max($widest, $gap)}]
      }
      set widest_um [expr {double($widest) / $dbu}]
      if {[llength $rows] != 1 || $widest_um > [dict get $rules channel]} {
        fail "$master_name in [llength $rows] rows, channels up to [format %.2f $widest_um] um"
      } else {
        pass "[llength $macros] $master_name in one row, channels up to [format %.2f $widest_um] um"
      }
    }
    if {[dict exists $rules facing]} {
      set middle 0.0
      foreach macro $macros {
        set middle [expr {$middle + ([[$macro getBBox] xMin] + [[$macro getBBox] xMax]) / 2.0 / [llength $macros]}]
      }
      set left_pins [pins_on_left [[lindex $macros 0] getMaster]]
      set away {}
      foreach macro $macros {
        set flipped [expr {[$macro getOrient] in {MY R180}}]
        set pins_left [expr {$left_pins != $flipped}]
        set centre [expr {([[$macro getBBox] xMin] + [[$macro getBBox] xMax]) / 2.0}]
        if {$pins_left != ($centre > $middle)} {
          lappend away [$macro getName]
        }
      }
      if {[llength $away] > 0} {
        fail "[llength $away] $master_name with pins away from the middle: $away"
      } else {
        pass "[llength $macros] $master_name with pin edges towards the middle"
      }
    }
  }
}

# scan chains: each traced in the layout from its input port to its output
# port, through buffers and inverters only, balanced and none too long
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc trace_back {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list net $net]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB|CKBUF|CKINV)} $master]} {
      return [list pin $driver]
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    set net $input
  }
  return [list net NULL]
}
proc reaches_port {net port} {
  lassign [trace_back $net] kind object
  expr {$kind eq "net" && $object ne "NULL" && [lsearch -exact [lmap bterm [$object getBTerms] { $bterm getName }] $port] >= 0}
}
proc reaches_flop {net flop} {
  lassign [trace_back $net] kind object
  expr {$kind eq "pin" && [[$object getInst] getName] eq $flop && [[$object getMTerm] getName] in {QN Q}}
}

lassign [dict get $target chains] first_chain chain_count longest balance
set chains [dict create]
set in [open $::env(CHECK_CHAINS)]
gets $in
while {[gets $in line] >= 0} {
  lassign [split $line \t] chain position name
  dict lappend chains $chain $name
}
close $in
set lengths {}
set broken 0
set listed [dict create]
for {set chain $first_chain} {$chain < $first_chain + $chain_count} {incr chain} {
  if {![dict exists $chains $chain]} {
    fail "chain $chain is missing"
    continue
  }
  set flops [dict get $chains $chain]
  lappend lengths [llength $flops]
  set previous ""
  set intact 1
  foreach name $flops {
    dict set listed $name 1
    if {!$intact} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "chain $chain names $name, which the layout lacks"
      incr broken
      set intact 0
      continue
    }
    set input [$inst findITerm SI]
    if {$input eq "NULL"} {
      set input [$inst findITerm D]
    }
    set scan_net [$input getNet]
    set ok [expr {$previous eq "" ? [reaches_port $scan_net "scan_in\[$chain\]"] : [reaches_flop $scan_net $previous]}]
    if {!$ok} {
      fail "chain $chain breaks before $name"
      incr broken
      set intact 0
      continue
    }
    set previous $name
  }
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  if {$intact && $previous ne "" && ![reaches_flop $out_net $previous]} {
    fail "chain $chain does not end at scan_out\[$chain\]"
    incr broken
  }
}
set scan_flops 0
set missing {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $listed [$inst getName]]} {
      lappend missing [$inst getName]
    }
  }
}
if {[llength $missing] > 0} {
  fail "[llength $missing] scan flops on no chain: [lrange $missing 0 4]"
}
if {[llength $lengths] > 0} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set most_flops [tcl::mathfunc::max {*}$lengths]
  if {$most_flops > $longest} {
    fail "a chain holds $most_flops flops, limit $longest"
  }
  if {($most_flops - $shortest) > $balance * $most_flops} {
    fail "chains hold $shortest to $most_flops flops, more than [expr {100 * $balance}]% apart"
  }
  if {$broken == 0 && [llength $missing] == 0} {
    pass "$chain_count chains of $shortest to $most_flops cells traced, $scan_flops scan flops"
  }
}

if {$failures > 0} {
  puts "check_floorplan $design: $failures failed"
  exit 1
}
puts "check_floorplan $design: all passed"
exit 0
