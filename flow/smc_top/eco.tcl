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

# The round stays on the extracted wires: each net that a step changes is
# timed on its own estimate until the next extraction. With every net
# estimated anew after each change, as the steps did before, crossings from
# the AXI4-Lite slave into the core domain met hold on the estimates and
# missed by up to 8 ps once extracted, round after round, on the first routed
# layout of the return registers' new gates; on the extracted wires the
# first round of that layout ended at +1.7 ps of hold.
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
  }
  puts "eco: $padded delay buffers before tile inputs"
}

# Hold repair leaves a few ends short in a round (on the first routed layout
# of the return registers' new gates, the crossing from the AXI4-Lite slave's
# select_bist into the BIST controller's draining flag kept -6.0 ps at FF
# with 230 ps of setup, and the repair's extra buffers did not reach it). A
# delay buffer goes in right before each end that still misses the target,
# one at a time and up to three, each kept only while setup keeps its floor.
# It runs first in the round, ahead of the repairs.
proc eco_pad_missed_hold {buffer target setup_floor} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $target] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    lappend ends [get_full_name $pin]
  }
  set padded 0
  foreach name [lsort -unique $ends] {
    set pin [get_pins $name]
    set label [regsub -all {[^A-Za-z0-9]+} $name _]
    for {set pad 0} {$pad < 3} {incr pad} {
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if {$hold eq "INF" || $hold >= $target || $setup eq "INF" || $setup < $setup_floor} {
        break
      }
      set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      eco_drop_wire [$iterm getNet]
      set created [insert_buffer -buffer_cell $buffer -load_pins [list $pin] \
        -buffer_name hold_end_${::eco_round}_${pad}_$label -net_name ${label}_hold_${::eco_round}_$pad]
      if {[catch {get_full_name $created} created_name]} {
        set created_name [$created getName]
      }
      if {[get_property $pin slack_max] < $setup_floor} {
        eco_remove_pad $created_name
        break
      }
      incr padded
    }
  }
  puts "eco: [llength [lsort -unique $ends]] ends short of $target ps of hold, $padded delay buffers before them"
}

# Some ends miss setup by a few picoseconds where no cell on the path can
# gain more: on the first routed layout of the return registers' new gates,
# home_ret_ready[4] into slice 4's return queue missed by 7.5 ps after 9
# gates, with 45 ps of hold at the register's input and 369 ps of setup on
# its outputs. Such a register takes its clock through a delay buffer, one
# at a time and up to two, each kept only while every path out of it keeps
# the setup floor and its inputs keep the hold target. A register on a port
# path stays within the port budget's reach of the mean clock arrival
# (signoff allows 47.6 ps at 952 ps); the buffer's 10 to 20 ps keep it so
# unless the register already stands that far late, which the check skips.
proc eco_delay_capture_clocks {buffer setup_floor hold_target {late_limit 25.0}} {
  set db_block [ord::get_db_block]
  set means {}
  foreach scene [sta::scenes] {
    lappend means [report_register_mean core_clk [$scene name]]
  }
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {![string match {*DFF*} [get_property $cell ref_name]] && ![string match {*SDF*} [get_property $cell ref_name]]} {
      continue
    }
    lappend ends [get_full_name $cell]
  }
  set delayed 0
  foreach name [lsort -unique $ends] {
    set clock_pin [get_pins -quiet "$name/CLK"]
    if {$clock_pin eq ""} {
      continue
    }
    set label [regsub -all {[^A-Za-z0-9]+} $name _]
    for {set step 0} {$step < 2} {incr step} {
      set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
      set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
      set worst_in INF
      set worst_hold INF
      foreach p $inputs {
        if {[get_full_name $p] eq [get_full_name $clock_pin]} {
          continue
        }
        set v [get_property $p slack_max]
        if {$v ne "INF" && ($worst_in eq "INF" || $v < $worst_in)} {
          set worst_in $v
        }
        set h [get_property $p slack_min]
        if {$h ne "INF" && ($worst_hold eq "INF" || $h < $worst_hold)} {
          set worst_hold $h
        }
      }
      if {$worst_in eq "INF" || $worst_in >= 0.0} {
        break
      }
      # late arrival over the slow corner's mean, from the register's own
      # late arrival less its derate
      set late [expr {[get_property $clock_pin arrival_max_rise] / 1.05 - [lindex $means 0]}]
      if {$late > $late_limit} {
        break
      }
      set net [[$db_block findInst $name] findITerm CLK]
      eco_drop_wire [$net getNet]
      set created [insert_buffer -buffer_cell $buffer -load_pins [list $clock_pin] \
        -buffer_name clock_skew_${::eco_round}_${step}_$label -net_name ${label}_clock_skew_${::eco_round}_$step]
      if {[catch {get_full_name $created} created_name]} {
        set created_name [$created getName]
      }
      set keep 1
      foreach p $outputs {
        set v [get_property $p slack_max]
        if {$v ne "INF" && $v < $setup_floor} {
          set keep 0
        }
      }
      foreach p $inputs {
        if {[get_full_name $p] eq [get_full_name $clock_pin]} {
          continue
        }
        set h [get_property $p slack_min]
        if {$h ne "INF" && $h < $hold_target} {
          set keep 0
        }
      }
      if {!$keep} {
        eco_remove_pad $created_name
        break
      }
      incr delayed
    }
  }
  puts "eco: [llength [lsort -unique $ends]] registers that miss setup, $delayed clock delay buffers before them"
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
# pin of the register keeps the hold margin. Each failing end's 40 worst paths
# count, since an end of the pick stage takes beats from every place of the
# other links: on the first routed layout of the return registers' new gates,
# link 3's pickable_q[1] missed from a different link 0 register after each
# round.
proc eco_fast_registers {{hold_margin 12.0}} {
  set swapped 0
  set db [ord::get_db]
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 40 -slack_max 0.0] {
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

# Takes a delay buffer out and joins its loads to its input net.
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

# The buffers back from a pin towards its driver, each of them driving this
# chain alone.
proc eco_pin_buffers {pin} {
  set chain {}
  set cursor [get_nets -of_objects $pin]
  while {1} {
    set driver [get_pins -quiet -of_objects $cursor -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $cell ref_name]]} {
      break
    }
    if {[llength [get_pins -quiet -of_objects $cursor -filter "direction == input"]] != 1} {
      break
    }
    lappend chain [get_full_name $cell]
    set cursor [get_nets -of_objects [get_pins "[get_full_name $cell]/A"]]
  }
  return $chain
}

# The same shift costs an input path into a tile hold at FF: flat timing read
# 7.7 ps less than the top's own on home_probe_data[917] into tile 7 on the
# layout of commit e3debb8, where setup at SS had only 3 ps left for a pad.
# A tile input short of the hold target that eco_pad_tile_inputs left for
# want of setup therefore gets delay buffers, one at a time, each kept only
# while setup keeps its floor, and then, where a whole buffer breaks setup,
# its port buffers in the slower flavour one at a time. On the first routed
# layout of the return registers' new gates, putting the port buffers in the
# faster flavour first, as this step did before, left tile 4's probe_data[21]
# at -0.3 ps of hold with 16.6 ps of setup that no whole pad fitted into.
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
      set setup [get_property $pin slack_max]
      if {$setup eq "INF" || $setup < $setup_floor} {
        eco_remove_pad $name
        break
      }
      incr padded
    }
    # where a whole pad breaks setup, the buffers between the pin and its
    # port take the slower flavour one at a time (3 to 4 ps more at FF and
    # 7 to 10 ps more at SS for BUFx2 and BUFx3)
    foreach name [eco_pin_buffers $pin] {
      set hold [get_property $pin slack_min]
      if {$hold eq "INF" || $hold >= $target} {
        break
      }
      set inst [[ord::get_db_block] findInst $name]
      set master [$inst getMaster]
      set slower [$db findMaster [regsub {_L$} [$master getName] _R]]
      if {$slower eq "NULL" || $slower eq $master} {
        continue
      }
      $inst swapMaster $slower
      set setup [get_property $pin slack_max]
      if {$setup eq "INF" || $setup < $setup_floor} {
        $inst swapMaster $master
      } else {
        incr swapped
      }
    }
  }
  puts "eco: [llength $short] tile inputs short of $target ps of hold, $padded delay buffers, $swapped buffers in the slower flavour"
}

# A tile input with both a long path inside the tile and a short one has a
# narrow window: on the first routed layout of the return registers' new
# gates, home_probe_data[917] into tile 7's probe_data[21] missed setup by
# 6.2 ps at SS and kept 4.2 ps of hold at FF, and flat timing of both levels
# read that pin's hold 1.9 to 2.0 ps under the top's own (setup 13.4 ps
# under). The repairs pad such a pin to the hold margin and break its setup.
# Where a tile input misses the setup target, the buffers between it and its
# port take the faster flavour and then hold pads come out, one at a time,
# each change kept only while the pin keeps the hold floor.
proc eco_balance_tile_inputs {setup_target hold_floor} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  set removed 0
  set pins 0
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
      set setup [get_property $pin slack_max]
      if {$setup eq "INF" || $setup >= $setup_target} {
        continue
      }
      incr pins
      set chain [eco_pin_buffers $pin]
      foreach name $chain {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        if {![string match *_R $master] || [get_property $pin slack_max] >= $setup_target} {
          continue
        }
        set faster [$db findMaster [regsub {_R$} $master _L]]
        if {$faster eq "NULL"} {
          continue
        }
        set slower [$inst getMaster]
        $inst swapMaster $faster
        if {[get_property $pin slack_min] < $hold_floor} {
          $inst swapMaster $slower
        } else {
          incr swapped
        }
      }
      foreach name $chain {
        if {![string match hold* $name] || [get_property $pin slack_max] >= $setup_target} {
          continue
        }
        set inst [$block findInst $name]
        set master [$inst getMaster]
        set out_name [[[$inst findITerm Y] getNet] getName]
        eco_remove_pad $name
        if {[get_property $pin slack_min] < $hold_floor} {
          # put it back as it was
          insert_buffer -buffer_cell [$master getName] -load_pins [list $pin] -buffer_name $name -net_name $out_name]
        } else {
          incr removed
        }
      }
    }
  }
  puts "eco: $pins tile inputs short of $setup_target ps of setup, $swapped buffers in the faster flavour, $removed hold pads taken out"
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
eco_pad_missed_hold $delay_buffer $missed_hold_target 60.0
eco_fast_registers
repair_design
# A later round repairs a few cells at a time: on the first routed layout of
# the return registers' new gates, round 2's full repair put in 1,422 buffers
# and resized 2,996 cells for the last 8 ps, and after routing setup stood at
# -10.8 ps and hold at -20.9 ps, so the round was taken back.
if {$eco_round == 1} {
  repair_timing -setup -setup_margin $routed_setup_margin
} else {
  repair_timing -setup -setup_margin $routed_setup_margin {*}[layout_options late_setup_repair]
}
# Hold is repaired to 12 ps everywhere, which leaves the quadrant data
# inputs their setup, and to the routed margin on the port paths into the
# tiles.
eco_delay_capture_clocks $delay_buffer $routed_setup_margin 12.0
repair_timing -hold -hold_margin 12 {*}[layout_options hold_repair]
eco_pad_tile_inputs $delay_buffer $routed_hold_margin
top_bypass_hold_pads $routed_hold_margin
eco_fast_output_registers $flat_output_margin
eco_widen_tile_inputs $delay_buffer $flat_hold_target $flat_setup_floor
eco_balance_tile_inputs $tile_input_setup_target $tile_input_hold_floor
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/reports/$eco_to.drc -verbose 1

top_save $eco_to
top_extract $eco_to
set setup_after [sta::worst_slack -max]
set hold_after [sta::worst_slack -min]
puts [format "eco: round %d, setup %.1f to %.1f ps, hold %.1f to %.1f ps" $eco_round $setup_before $setup_after $hold_before $hold_after]
foreach side {max min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 3 -endpoint_path_count 1] {
    puts [format "eco: round %d, %s %.1f ps, %s to %s" $eco_round $side [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
# Before the last round a round is judged by the worse of the two, since the
# next round pads the ends that miss hold first: on the first routed layout
# of the places' register enables, round 2 took setup from -57.7 to -31.9 ps
# and hold from -4.0 to -5.9 ps, and round 3 then ended at -23.0 and +1.2 ps.
if {$eco_round < 3} {
  set worse [expr {min($setup_after, $hold_after) < min($setup_before, $hold_before, 0.0) - 0.5}]
} else {
  set worse [expr {$setup_after < min($setup_before, 0.0) - 0.5 || $hold_after < min($hold_before, 0.0) - 0.5}]
}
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
