set design $::env(CHECK_BLOCK)
set root [file normalize [file join [file dirname [info script]] ..]]

# targets of each level: port sides by name, core utilization in percent,
# chain count and length, and orientation of macros
set targets {
  smc_tile {
    sides {
      top {probe_valid probe_ready probe_data* cresp_*}
      bottom {qprobe_* presp_* slot_* probe_hold tile_idle evt_* scan_* core_clk rst_n}
    }
    utilization {66.0 72.0}
    chains {8 1400 0.02}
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
set die [$block getDieArea]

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
set grid_pins [setting $root/flow/$design/pdn.tcl {-pins\s+(\w+)}]
foreach {name range} [list signal $signal_layers clock $clock_layers] {
  set highest [lindex [split $range -] 1]
  if {[layer_level $highest] > [layer_level $top_layer]} {
    fail "the flow routes $name nets up to $highest, above $top_layer"
  } else {
    pass "$name routing up to $highest, limit $top_layer"
  }
}
if {$grid_pins ne $top_supply_layer} {
  fail "supply pins on $grid_pins, the limits ask for $top_supply_layer"
} else {
  pass "supply pins on $grid_pins"
}

# routed wires, where there are any, stay under the top layer
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [layer_level $top_layer]} {
      incr high_wires
    }
  }
}
if {$high_wires > 0} {
  fail "$high_wires signal wire shapes above $top_layer"
} else {
  pass "no signal wire above $top_layer"
}

# ports on their sides, and supply pins on their layer
proc side_of {box die} {
  set distances [list \
    left [expr {[$box xMin] - [$die xMin]}] \
    right [expr {[$die xMax] - [$box xMax]}] \
    bottom [expr {[$box yMin] - [$die yMin]}] \
    top [expr {[$die yMax] - [$box yMax]}]]
  set nearest left
  dict for {side distance} $distances {
    if {$distance < [dict get $distances $nearest]} {
      set nearest $side
    }
  }
  return $nearest
}
set wrong_side {}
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
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced $name
    continue
  }
  set side [side_of [lindex [[lindex $pins 0] getBoxes] 0] $die]
  incr checked
  if {$side ne $expected} {
    lappend wrong_side "$name on $side, expected [expr {$expected eq {} ? {no side} : $expected}]"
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
if {[llength $high_pins] > 0} {
  fail "pins on a wrong layer: [lrange $high_pins 0 9]"
} else {
  pass "pin layers within the limits"
}

# cells inside the core rows
set core [$block getCoreArea]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
set outside {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend outside "[$inst getName] unplaced"
    continue
  }
  if {[$master isBlock]} {
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
if {[llength $outside] > 0} {
  fail "[llength $outside] cells outside the core: [lrange $outside 0 9]"
} else {
  pass "every cell placed inside the core"
}
set utilization [expr {100.0 * $cell_area / $row_area}]
lassign [dict get $target utilization] least most
if {$utilization < $least || $utilization > $most} {
  fail "utilization [format %.1f $utilization]%, target $least to $most%"
} else {
  pass "utilization [format %.1f $utilization]%, target $least to $most%"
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
    if {![regexp {^(BUF|INV|HB)} $master]} {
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
  expr {$kind eq "pin" && [[$object getInst] getName] eq $flop && [[$object getMTerm] getName] eq "QN"}
}

lassign [dict get $target chains] chain_count longest balance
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
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![dict exists $chains $chain]} {
    fail "chain $chain is missing"
    continue
  }
  set flops [dict get $chains $chain]
  lappend lengths [llength $flops]
  set previous ""
  foreach name $flops {
    dict set listed $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "chain $chain names $name, which the layout lacks"
      incr broken
      break
    }
    set scan_net [[$inst findITerm SI] getNet]
    set ok [expr {$previous eq "" ? [reaches_port $scan_net "scan_in\[$chain\]"] : [reaches_flop $scan_net $previous]}]
    if {!$ok} {
      fail "chain $chain breaks before $name"
      incr broken
      break
    }
    set previous $name
  }
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  if {$previous ne "" && ![reaches_flop $out_net $previous]} {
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
    pass "$chain_count chains of $shortest to $most_flops flops traced, $scan_flops scan flops"
  }
}

if {$failures > 0} {
  puts "check_floorplan $design: $failures failed"
  exit 1
}
puts "check_floorplan $design: all passed"
exit 0
