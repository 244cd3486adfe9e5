source [file join [file dirname [info script]] setup.tcl]

top_open 5_route $timing_corners 1
top_read_spef 5_route

# A gate that joins a port's signal with register outputs can be placed near
# the registers, far from both the port and the path's end, so that the
# port's signal runs there and back through a chain of inverter pairs (600 um
# for a home port whose clock gates stand 20 um from it). On each failing
# path from an input port whose end lies within 60 um of the port, such a
# gate more than 100 um away is moved next to the end. Its input then takes
# the port's signal from the start of the chain, which stays for its other
# loads, and the inverter pairs from the gate to the end are taken out, so
# that the repair buffers the register side instead, which has the cycle to
# spare.
proc eco_location {inst} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

proc eco_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc eco_is_inverter {inst} {
  expr {$inst ne "NULL" && [string match INV* [[$inst getMaster] getName]]}
}

proc eco_drop_wire {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# the earliest net of the same sense behind pairs of inverters
proc eco_source_net {net} {
  while {1} {
    set first [eco_driver $net]
    if {![eco_is_inverter $first]} {
      return $net
    }
    set second [eco_driver [[$first findITerm A] getNet]]
    if {![eco_is_inverter $second]} {
      return $net
    }
    set net [[$second findITerm A] getNet]
  }
}

# inverters left without a load, back along their inputs
proc eco_remove_dead {net} {
  set removed 0
  while {1} {
    set driver [eco_driver $net]
    if {![eco_is_inverter $driver] || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
      return $removed
    }
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    eco_drop_wire $next
    incr removed
    set net $next
  }
}

# Runs of an even number of inverters, each driving only the next, among the
# given cells of one path, are taken out and their loads joined to the run's
# input.
proc eco_collapse_runs {cells} {
  set block [ord::get_db_block]
  set runs {}
  set run {}
  foreach cell $cells {
    set inst [$block findInst $cell]
    if {[eco_is_inverter $inst]} {
      if {[llength $run] > 0} {
        set between [[[lindex $run end] findITerm Y] getNet]
        if {[llength [$between getITerms]] != 2} {
          lappend runs $run
          set run {}
        }
      }
      lappend run $inst
    } else {
      lappend runs $run
      set run {}
    }
  }
  lappend runs $run
  set removed 0
  foreach run $runs {
    set count [expr {[llength $run] / 2 * 2}]
    if {$count < 2} {
      continue
    }
    set run [lrange $run 0 [expr {$count - 1}]]
    set input [[[lindex $run 0] findITerm A] getNet]
    set output [[[lindex $run end] findITerm Y] getNet]
    set nets [lmap inst $run { [$inst findITerm Y] getNet }]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    foreach bterm [$output getBTerms] {
      $bterm connect $input
    }
    foreach inst $run {
      odb::dbInst_destroy $inst
    }
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    eco_drop_wire $input
    incr removed $count
  }
  return $removed
}

# Port paths into a tile take the routed margin of hold, since the tiles'
# clock pins stand later than the top's registers. A delay buffer goes in
# before each tile input that misses it, as long as setup keeps 60 ps, in up
# to three rounds.
proc eco_pad_tile_inputs {buffer margin} {
  set padded 0
  for {set round 0} {$round < 3} {incr round} {
    set short {}
    foreach tile [top_macros smc_tile] {
      foreach iterm [$tile getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set pin [get_pins -quiet "[$tile getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} {
          continue
        }
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {$hold ne "INF" && $setup ne "INF" && $hold < $margin && $setup >= 60.0} {
          lappend short [list $iterm $pin]
        }
      }
    }
    if {[llength $short] == 0} {
      break
    }
    foreach item $short {
      lassign $item iterm pin
      eco_drop_wire [$iterm getNet]
      set label [regsub -all {[^A-Za-z0-9]+} [get_full_name $pin] _]
      insert_buffer -buffer_cell $buffer -load_pins [list $pin] -buffer_name hold_$label -net_name ${label}_delay
      incr padded
    }
    estimate_parasitics -placement
  }
  puts "eco: $padded delay buffers before tile inputs"
}

proc eco_pull_port_gates {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set moves [dict create]
  foreach path_end [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 500 -endpoint_path_count 1] {
    set pins [lreverse [[$path_end path] pins]]
    set port [$block findBTerm [get_full_name [lindex $pins 0]]]
    set end [$block findInst [get_full_name [[lindex $pins end] instance]]]
    if {$port eq "NULL" || $end eq "NULL"} {
      continue
    }
    set box [$port getBBox]
    set port_at [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set end_at [eco_location $end]
    if {[eco_distance $port_at $end_at] > 60.0} {
      continue
    }
    # the first gate on the path, with its input pin on the path and the cells after it
    set previous {}
    set gate {}
    set after {}
    foreach pin $pins {
      set inst [$block findInst [get_full_name [$pin instance]]]
      if {$inst eq "NULL"} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {$gate eq {}} {
        if {[get_property $pin direction] eq "input"} {
          set previous [get_full_name $pin]
        } elseif {![string match INV* $master] && ![string match BUF* $master]} {
          set gate [list [$inst getName] [lindex [split $previous /] end]]
        }
      } elseif {[get_property $pin direction] eq "output"} {
        lappend after [$inst getName]
      }
    }
    if {$gate ne {} && [eco_distance [eco_location [$block findInst [lindex $gate 0]]] $end_at] > 100.0} {
      dict set moves [lindex $gate 0] [list [lindex $gate 1] $end_at [lrange $after 0 end-1]]
    }
  }

  set moved 0
  set removed 0
  dict for {name move} $moves {
    lassign $move pin_name end_at after
    set gate [$block findInst $name]
    $gate setLocation [expr {round([lindex $end_at 0] * $dbu)}] [expr {round([lindex $end_at 1] * $dbu)}]
    $gate setPlacementStatus PLACED
    foreach iterm [$gate getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        eco_drop_wire $net
      }
    }
    set iterm [$gate findITerm $pin_name]
    set old [$iterm getNet]
    set source [eco_source_net $old]
    if {$source ne $old} {
      $iterm disconnect
      $iterm connect $source
      eco_drop_wire $source
      incr removed [eco_remove_dead $old]
    }
    incr removed [eco_collapse_runs $after]
    incr moved
  }
  puts "eco: $moved gates moved to their paths' ends, $removed inverters taken out"
}

# Repairs on extracted wires, routed again where cells changed. New and
# changed nets are timed on their global routes until they are extracted,
# and on one layout the first round's detailed routes took a repaired path
# into a tile from met to -51.6 ps. A second round therefore starts from
# the extraction of the first one's routes.
proc eco_round {round} {
  global_route -start_incremental
  if {$round == 1} {
    eco_pull_port_gates
  }
  repair_design
  repair_timing -setup -setup_margin $::routed_setup_margin
  # Hold is repaired to 12 ps everywhere, which leaves the quadrant data
  # inputs their setup, and to the routed margin on the port paths into the
  # tiles.
  repair_timing -hold -hold_margin 12 {*}[layout_options hold_repair]
  eco_pad_tile_inputs $::delay_buffer $::routed_hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::build/reports/5_eco_$round.drc -verbose 1
}

eco_round 1
top_save 5_eco_1
top_extract 5_eco_1
report_stage 5_eco_1
eco_round 2
file copy -force $build/reports/5_eco_2.drc $build/reports/5_eco.drc

top_save 5_eco
top_extract 5_eco
report_hold_cells $build/reports/5_eco.hold
report_stage 5_eco
