source [file join [file dirname [info script]] setup.tcl]

# Three rounds, each in a session of its own that reads the routes of the one
# before and finds the port budgets' reference register on them. On one top
# the second round still gained 9 ps and left 23 ends short of setup.
if {![info exists eco_round]} {
  set eco_round 1
}
set eco_from [dict get {1 5_route 2 5_eco_1 3 5_eco_2} $eco_round]
set eco_to [dict get {1 5_eco_1 2 5_eco_2 3 5_eco} $eco_round]
top_open $eco_from $timing_corners 1 1

proc eco_drop_wire {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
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

# The hold pads put in before routing were sized on the tree's estimates and
# can outlast their need. On one routed top a path from home_probe_data into a
# tile missed setup by 110 ps at SS through nine pads and kept 66 ps of hold
# at FF. A pad on a path that misses setup comes out when the hold slack
# through it, less its own delay, still leaves the margin.
proc eco_trim_hold_pads {margin} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]] || [$inst findITerm A] eq "NULL" || [$inst findITerm Y] eq "NULL"} {
      continue
    }
    set out [get_pins -quiet "[$inst getName]/Y"]
    if {$out eq ""} {
      continue
    }
    set setup [get_property $out slack_max]
    if {$setup ne "INF" && $setup < 0.0} {
      lappend candidates [list $setup [$inst getName]]
    }
  }

  set trimmed 0
  foreach item [lsort -real -index 0 $candidates] {
    set name [lindex $item 1]
    set inst [[ord::get_db_block] findInst $name]
    set in_pin [get_pins "$name/A"]
    set out_pin [get_pins "$name/Y"]
    set setup [get_property $out_pin slack_max]
    set hold [get_property $out_pin slack_min]
    if {$setup eq "INF" || $hold eq "INF" || $setup >= 0.0} {
      continue
    }
    set delay [expr {min([get_property $out_pin arrival_min_rise] - [get_property $in_pin arrival_min_rise],
                         [get_property $out_pin arrival_min_fall] - [get_property $in_pin arrival_min_fall])}]
    if {$hold - max($delay, 0.0) < $margin} {
      continue
    }
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    set in_net [$input getNet]
    set out_net [$output getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]] > 0} {
      continue
    }
    foreach iterm [$out_net getITerms] {
      if {$iterm ne $output} {
        $iterm disconnect
        $iterm connect $in_net
      }
    }
    $input disconnect
    $output disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    eco_drop_wire $in_net
    incr trimmed
  }
  puts "eco: $trimmed hold pads taken out of paths that miss setup"
}

# The repairs leave registers in the first flavour, whose clock-to-output at SS
# is some 45 ps longer than the second's (111 against 67 ps for SDFHx1 on one
# path of the pick stage). Registers at either end of a path that misses setup
# take the second flavour, which has the same footprint and pins, where every
# pin of the register keeps the hold margin.
proc eco_fast_registers {{hold_margin 12.0}} {
  set swapped 0
  set db [ord::get_db]
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0.0] {
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
      if {[catch {get_property $pin instance} cell] || $cell eq ""} {
        continue
      }
      set inst [[ord::get_db_block] findInst [get_full_name $cell]]
      if {$inst eq "NULL"} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(DFF|SDF)\S+_ASAP7_75t_R$} $master]} {
        continue
      }
      set faster [$db findMaster [regsub {_R$} $master _L]]
      set held 1
      foreach iterm [$inst getITerms] {
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
          continue
        }
        set slack [get_property [get_pins $name] slack_min]
        if {$slack ne "INF" && $slack < $hold_margin} {
          set held 0
        }
      }
      if {$faster ne "NULL" && $held} {
        $inst swapMaster $faster
        incr swapped
      }
    }
  }
  puts "eco: $swapped registers on paths that miss setup in the faster flavour"
}

# Flat timing of both levels counts the port budgets from a register near
# the mean of the whole engine, which lies in a tile, where the top's own
# timing counts them from a top register. An output path then keeps less of
# its common clock path in flat timing: on the layout of commit e3debb8 the
# path from link 3's out_q[59] to quad_probe_data[299] kept 43 ps here and
# missed by 18 ps there. A register that drives an output port with less
# than the margin takes the second flavour, where every pin of the register
# keeps the hold margin.
proc eco_fast_output_registers {margin {hold_margin 12.0}} {
  set swapped 0
  set db [ord::get_db]
  foreach port [get_ports -quiet * -filter "direction == output"] {
    set slack [get_property $port slack_max]
    if {$slack eq "INF" || $slack >= $margin} {
      continue
    }
    foreach path [find_timing_paths -path_delay max -to $port -group_path_count 1] {
      set start [get_property $path startpoint]
      if {[catch {get_property $start instance} cell] || $cell eq ""} {
        continue
      }
      set inst [[ord::get_db_block] findInst [get_full_name $cell]]
      if {$inst eq "NULL"} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(DFF|SDF)\S+_ASAP7_75t_R$} $master]} {
        continue
      }
      set faster [$db findMaster [regsub {_R$} $master _L]]
      set held 1
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
          continue
        }
        set hold [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_min]
        if {$hold ne "INF" && $hold < $hold_margin} {
          set held 0
        }
      }
      if {$faster ne "NULL" && $held} {
        $inst swapMaster $faster
        incr swapped
      }
    }
  }
  puts "eco: $swapped registers before output ports in the faster flavour"
}

# The same shift costs an input path into a tile hold at FF: flat timing read
# 7.7 ps less than the top's own on home_probe_data[917] into tile 7 on the
# layout of commit e3debb8, where setup at SS had only 3 ps left for a pad.
# A tile input short of the hold target that eco_pad_tile_inputs left for
# want of setup therefore gets its port buffers in the second flavour first,
# whose delay grows less from FF to SS than the first's (about 1.9 times
# against 2.5 for BUFx2), and then delay buffers, one at a time, each kept
# only while setup keeps its floor.
proc eco_buffer_chain {pin} {
  set chain {}
  set net [get_nets -quiet -of_objects $pin]
  while {$net ne ""} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {![regexp {^(BUF|INV)x\S+_ASAP7_75t_R$} $master]} {
      break
    }
    lappend chain [get_full_name $cell]
    set input [get_pins -quiet "[get_full_name $cell]/A"]
    if {$input eq ""} {
      break
    }
    set net [get_nets -quiet -of_objects $input]
  }
  return $chain
}

proc eco_remove_pad {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no delay buffer named $name to take out"
  }
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  set in_net [$input getNet]
  set out_net [$output getNet]
  foreach iterm [$out_net getITerms] {
    if {$iterm ne $output} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  $input disconnect
  $output disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  eco_drop_wire $in_net
}

proc eco_widen_tile_inputs {buffer target setup_floor} {
  set db [ord::get_db]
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
      if {$hold ne "INF" && $hold < $target} {
        lappend short [list $iterm $pin]
      }
    }
  }
  set swapped 0
  set padded 0
  foreach item $short {
    set pin [lindex $item 1]
    foreach name [eco_buffer_chain $pin] {
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set faster [$db findMaster [regsub {_R$} [[$inst getMaster] getName] _L]]
      if {$faster ne "NULL"} {
        $inst swapMaster $faster
        incr swapped
      }
    }
  }
  estimate_parasitics -placement
  foreach item $short {
    lassign $item iterm pin
    set label [regsub -all {[^A-Za-z0-9]+} [get_full_name $pin] _]
    for {set pad 0} {$pad < 3} {incr pad} {
      set hold [get_property $pin slack_min]
      if {$hold eq "INF" || $hold >= $target} {
        break
      }
      eco_drop_wire [$iterm getNet]
      set created [insert_buffer -buffer_cell $buffer -load_pins [list $pin] \
        -buffer_name hold_widen_${::eco_round}_${pad}_$label -net_name ${label}_widen_${::eco_round}_$pad]
      # the buffer's name as the database holds it
      if {[catch {get_full_name $created} name]} {
        set name [$created getName]
      }
      estimate_parasitics -placement
      set setup [get_property $pin slack_max]
      if {$setup eq "INF" || $setup < $setup_floor} {
        eco_remove_pad $name
        estimate_parasitics -placement
        break
      }
      incr padded
    }
  }
  puts "eco: [llength $short] tile inputs short of $target ps of hold, $swapped port buffers in the faster flavour, $padded delay buffers"
}

# Repairs on extracted wires, routed again where cells changed. New and
# changed nets are timed on their global routes until they are extracted,
# and the detailed routes of long repaired nets have moved their paths by
# tens of picoseconds, so a round that leaves setup or hold worse than it
# found them is taken back.
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
layout_trial_begin

global_route -start_incremental
eco_trim_hold_pads $routed_hold_margin
eco_fast_registers
repair_design
repair_timing -setup -setup_margin $routed_setup_margin
# Hold is repaired to 12 ps everywhere, which leaves the quadrant data
# inputs their setup, and to the routed margin on the port paths into the
# tiles.
repair_timing -hold -hold_margin 12 {*}[layout_options hold_repair]
eco_pad_tile_inputs $delay_buffer $routed_hold_margin
top_bypass_hold_pads $routed_hold_margin
eco_fast_output_registers $flat_output_margin
eco_widen_tile_inputs $delay_buffer $flat_hold_target $flat_setup_floor
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/reports/$eco_to.drc -verbose 1

top_save $eco_to
top_extract $eco_to
set setup_after [sta::worst_slack -max]
set hold_after [sta::worst_slack -min]
puts [format "eco: round %d, setup %.1f to %.1f ps, hold %.1f to %.1f ps" $eco_round $setup_before $setup_after $hold_before $hold_after]
set worse [expr {$setup_after < min($setup_before, 0.0) - 0.5 || $hold_after < min($hold_before, 0.0) - 0.5}]
if {$worse && [layout_trial_end 1]} {
  puts "eco: round $eco_round taken back"
  top_save $eco_to
  file copy -force $build/$eco_from.spef $build/$eco_to.spef
  file copy -force $build/reports/$eco_from.drc $build/reports/$eco_to.drc
  top_read_spef $eco_to
} else {
  layout_trial_end 0
}

# a register's flavour changes no wire, so the routed wires still hold
eco_fast_registers
top_save $eco_to

report_hold_cells $build/reports/$eco_to.hold
report_stage $eco_to
