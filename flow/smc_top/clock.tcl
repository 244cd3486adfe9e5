proc clock_pin_mean {pin clock scene} {
  lassign [report_pin_arrival $pin $clock $scene] early late
  expr {($early + $late) / 2}
}

# The later clock's registers set the pace. Buffers go in at the root of
# the earlier clock, one at a time next to its port, until the two means,
# averaged over the scenes, lie within half a buffer of each other. The
# chain scales between corners unlike a tree with long wires, so the
# average leaves the smallest gap at either corner.
proc clock_gap {clock reference} {
  set scenes [lmap scene [sta::scenes] { $scene name }]
  set gap 0.0
  foreach scene $scenes {
    set gap [expr {$gap + [report_register_mean $reference $scene] - [report_register_mean $clock $scene]}]
  }
  expr {$gap / [llength $scenes]}
}

proc clock_balance {clock reference buffer} {
  set block [ord::get_db_block]
  set port [$block findBTerm [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]]
  set box [$port getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu + 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set step 0.0
  set added 0
  while {1} {
    set gap [clock_gap $clock $reference]
    if {$added == 1} {
      set step [expr {$last_gap - $gap}]
    }
    if {$gap < max($step, 1.0) / 2 || $added >= 200} {
      break
    }
    set cell [insert_buffer -buffer_cell $buffer -net [$port getNet] -location $location \
      -buffer_name ${clock}_delay -net_name ${clock}_delay]
    set_dont_touch $cell
    estimate_parasitics -placement
    set last_gap $gap
    incr added
  }
  puts [format "clock: %d buffers ahead of %s, %.1f ps behind %s on average" $added $clock $gap $reference]
}

# The tree builder counts a tile's clock pin as a register, so the tile's own
# tree puts its registers ahead of the top's. Behind each tile's pin the clock
# runs 54 um inside the tile to its root buffer, which the tile's views take
# as driven by an ideal edge. A clock buffer of the tree's own kind therefore
# drives each pin, so that the views' latency holds. Delay buffers then go in
# ahead of it, one at a time, until the tile's registers (the pin's arrival
# and the tile's mean latency from its views) come within half a buffer of
# the top's, averaged over the scenes.
proc clock_delay_tiles {clock buffer driver} {
  set scenes [lmap scene [sta::scenes] { $scene name }]
  set top_mean [dict create]
  set tile_latency [dict create]
  foreach scene $scenes {
    dict set top_mean $scene [report_register_mean $clock $scene]
    set file [open $::env(TILE_VIEW_DIR)/smc_tile_[string tolower $scene].latency]
    foreach line [split [read $file] \n] {
      if {[lindex $line 0] eq $clock} {
        dict set tile_latency $scene [lindex $line 1]
      }
    }
    close $file
  }
  foreach tile [top_macros smc_tile] {
    set pin [get_pins "[$tile getName]/$clock"]
    set label [regsub -all {[^A-Za-z0-9]+} [$tile getName] _]
    set first [insert_buffer -buffer_cell $driver -load_pins [list $pin] -buffer_name ${label}_clock_driver -net_name ${label}_clock_driver]
    estimate_parasitics -placement
    set driver_output [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set input [get_pins "[get_full_name [get_cells -of_objects $driver_output]]/A"]
    set added 0
    set step 0.0
    while {1} {
      set gap 0.0
      foreach scene $scenes {
        set gap [expr {$gap + [dict get $top_mean $scene] - [clock_pin_mean $pin $clock $scene] - [dict get $tile_latency $scene]}]
      }
      set gap [expr {$gap / [llength $scenes]}]
      if {$added == 1} {
        set step [expr {$last_gap - $gap}]
      }
      if {$gap < max($step, 1.0) / 2 || $added >= 10} {
        break
      }
      set cell [insert_buffer -buffer_cell $buffer -load_pins [list $input] -buffer_name ${label}_clock_delay -net_name ${label}_clock_delay]
      set_dont_touch $cell
      estimate_parasitics -placement
      set last_gap $gap
      incr added
    }
    set_dont_touch $first
    puts [format "clock: a driver and %d buffers ahead of %s, its registers %.1f ps behind the top's on average" $added [$tile getName] [expr {-$gap}]]
  }
}

# Nets of the tree behind the clock's port, reached through buffers alone,
# so that no tap lies behind a clock gate. Each comes with its driver's
# place in um and the late arrival at the driver's output in ps.
proc clock_taps {clock scene} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set pending [list [[$block findBTerm $port] getNet]]
  set taps {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      set next [$output getNet]
      if {$next eq "NULL"} {
        continue
      }
      lappend pending $next
      set times [report_pin_arrival [get_pins "[$inst getName]/Y"] $clock $scene]
      if {$times eq {}} {
        continue
      }
      lassign [$inst getLocation] x y
      lappend taps [list $next [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [lindex $times 1]]
    }
  }
  return $taps
}

# registers whose outputs reach the inputs of a macro, by their clock pins
proc clock_macro_drivers {inst} {
  set name [$inst getName]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set clock_pins {}
  foreach start [get_fanin -to $inputs -startpoints_only] {
    if {[string match */CLK [get_full_name $start]]} {
      lappend clock_pins $start
    }
  }
  return $clock_pins
}

# rough delay in ps from a tap through a chain of buffers, one every
# chain_step um, to a pin the given distance away
set chain_step 40.0

proc clock_chain_length {distance} {
  expr {max(1, int(ceil($distance / $::chain_step)))}
}

proc clock_wire_guess {distance} {
  set count [clock_chain_length $distance]
  expr {20.0 * $count + 0.17 * $distance + 0.00165 * $distance * $distance / $count}
}

# Buffers evenly along the way from (x0, y0) to (x1, y1), across in x first,
# from the tap's net to the given net, and as many again beside the pin as
# padding asks. Returns the new instances and nets.
proc clock_chain {label tap_net x0 y0 x1 y1 end_net buffer padding} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer]
  set across [expr {abs($x1 - $x0)}]
  set distance [expr {$across + abs($y1 - $y0)}]
  set count [clock_chain_length $distance]
  set cells {}
  set nets {}
  set input $tap_net
  for {set index 0} {$index < $count + $padding} {incr index} {
    set along [expr {min($distance * $index / $count, $distance)}]
    if {$along <= $across} {
      set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $across)}]
    }
    set cell [odb::dbInst_create $block $master ${label}_clock_buffer_$index]
    $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $input
    if {$index == $count + $padding - 1} {
      set output $end_net
    } else {
      set output [odb::dbNet_create $block ${label}_clock_$index]
      $output setSigType CLOCK
      lappend nets $output
    }
    [$cell findITerm Y] connect $output
    lappend cells $cell
    set input $output
  }
  list $cells $nets
}

proc clock_chain_remove {chain} {
  lassign $chain cells nets
  foreach cell $cells {
    odb::dbInst_destroy $cell
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}

# The macro's clock pin is driven by a chain of buffers from a tap that is
# early enough, near the pin and with little time to spare. The chain keeps the wire off the tree and has a
# buffer every chain_step um, so that it scales between corners as the tree
# does. Buffers are then added beside the pin, one at a time, until the pin
# comes within half a buffer of the aim.
proc clock_hang_macro {inst pin_name clock scene lead taps buffer} {
  set sum 0.0
  set drivers [clock_macro_drivers $inst]
  foreach pin $drivers {
    set sum [expr {$sum + [clock_pin_mean $pin $clock $scene]}]
  }
  set target [expr {$sum / max([llength $drivers], 1) - $lead}]

  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set iterm [$inst findITerm $pin_name]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set label [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
  set end_net [odb::dbNet_create $block ${label}_clock]
  $end_net setSigType CLOCK
  $iterm connect $end_net
  set pin [get_pins "[$inst getName]/$pin_name"]

  # a tap that turns out late is chosen again with the measured excess
  set offset 0.0
  set chain {{} {}}
  for {set round 0} {$round < 4} {incr round} {
    set chosen {}
    set best_score 1e9
    foreach tap $taps {
      lassign $tap tap_net x y arrival
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      set slack [expr {$target - $arrival - [clock_wire_guess $distance] - $offset}]
      set score [expr {$slack + 0.2 * $distance}]
      if {$slack >= 0 && $score < $best_score} {
        set best_score $score
        set chosen [list $tap_net $x $y $distance [expr {$target - $slack}]]
      }
    }
    lassign $chosen tap_net x y distance foreseen
    clock_chain_remove $chain
    set chain [clock_chain $label $tap_net $x $y $pin_x $pin_y $end_net $buffer 0]
    estimate_parasitics -placement
    set actual [clock_pin_mean $pin $clock $scene]
    if {$actual < $target + 5.0} {
      break
    }
    set offset [expr {$offset + $actual - $foreseen}]
  }

  set padding 0
  while {$actual < $target && $padding < 20} {
    clock_chain_remove $chain
    set chain [clock_chain $label $tap_net $x $y $pin_x $pin_y $end_net $buffer [expr {$padding + 1}]]
    estimate_parasitics -placement
    set longer [clock_pin_mean $pin $clock $scene]
    if {$longer - $target > $target - $actual} {
      clock_chain_remove $chain
      set chain [clock_chain $label $tap_net $x $y $pin_x $pin_y $end_net $buffer $padding]
      estimate_parasitics -placement
      break
    }
    incr padding
    set actual $longer
  }

  foreach cell [lindex $chain 0] {
    set_dont_touch [get_cells [$cell getName]]
  }
  puts [format "clock: %s behind %s, %.0f um and %d buffers away, %.1f ps aimed for, %.1f ps reached" \
    [$inst getName] [$tap_net getName] $distance [llength [lindex $chain 0]] $target $actual]
}
