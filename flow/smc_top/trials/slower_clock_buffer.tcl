source [file join [file dirname [info script]] .. setup.tcl]

# Trial, outside the build, on the routed top of commit c5e099a (its 5_eco
# stage): the clock buffer that drives a clock gate whose enable misses setup
# takes the slower flavour, which gives the enables of all its gates some 10
# ps at SS and takes as much from the paths out of their registers; a
# register behind them whose output path then misses the setup floor takes
# the faster flavour where its pins keep the hold floor. The change stays only
# where the missing enable gains, no enable of the buffer ends under the
# target that it met before, every register behind the buffer keeps the setup
# floor at its output and the hold floor at its inputs (or what it had, if
# less), and every enable keeps the hold floor. A flavour changes no wire.
#
# On that layout it slowed clkbuf_leaf_11_core_clk (5 gates of link 2, 1,350
# registers, 7 of them in the faster flavour): the enables of places 2 and 4
# went from -0.0 and -2.2 ps to +10.6 and +9.2 ps, and with the window stage
# after it the top's own timing met setup (+0.5 ps) and hold. Flat timing of
# both levels then counted the port budgets from another register, and the
# quadrant outputs from link 3 went from +16.5 to -20.6 ps there, past the
# release's -16.6 ps. The flow does not use it.
top_open 5_eco $timing_corners 1 1

proc window_slack {pin side} {
  set value [get_property $pin slack_$side]
  if {![string is double -strict $value] || abs($value) > 1e9} {
    return INF
  }
  return $value
}

set gate_setup_target 1.0
set gate_setup_floor 2.0
set gate_hold_floor 5.0

proc gate_worst {pins side} {
  set worst INF
  foreach pin $pins {
    set value [window_slack $pin $side]
    if {$value ne "INF" && ($worst eq "INF" || $value < $worst)} {
      set worst $value
    }
  }
  return $worst
}

# registers behind a clock gate, through the buffers of its branch
proc gate_registers {gate} {
  set registers {}
  set front [list [get_nets -of_objects [get_pins $gate/GCLK]]]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set ref [get_property $cell ref_name]
      if {[string match BUF* $ref] || [string match INV* $ref]} {
        lappend front [get_nets -of_objects [get_pins "[get_full_name $cell]/Y"]]
      } else {
        lappend registers [get_full_name $cell]
      }
    }
  }
  return [lsort -unique $registers]
}

proc gate_pins {cell direction} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == $direction"] {
    if {![string match */CLK [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}


# the worst output setup and input hold of registers
proc gate_register_margins {registers} {
  set outputs INF
  set inputs INF
  foreach register $registers {
    set value [gate_worst [gate_pins $register output] max]
    if {$value ne "INF" && ($outputs eq "INF" || $value < $outputs)} {
      set outputs $value
    }
    set value [gate_worst [gate_pins $register input] min]
    if {$value ne "INF" && ($inputs eq "INF" || $value < $inputs)} {
      set inputs $value
    }
  }
  list $outputs $inputs
}

proc gate_slower_clock_buffers {target setup_floor hold_floor} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set gates {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $target] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port] || [get_property $pin lib_pin_name] ne "ENA"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
      lappend gates [get_full_name $cell]
    }
  }
  set slowed 0
  set done {}
  foreach gate [lsort -unique $gates] {
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $gate/CLK]] -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set buffer [get_full_name [get_cells -of_objects $driver]]
    set inst [$block findInst $buffer]
    set master [$inst getMaster]
    if {[lsearch -exact $done $buffer] >= 0 || ![regexp {^BUF\S+_L$} [$master getName]]} {
      continue
    }
    lappend done $buffer
    set slower [$db findMaster [regsub {_L$} [$master getName] _R]]
    if {$slower eq "NULL"} {
      continue
    }
    # the buffer's gates and registers, the ones behind its gates included
    set siblings {}
    set registers {}
    foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      set cell [get_full_name [get_cells -of_objects $load]]
      if {[string match ICG* [get_property [get_cells $cell] ref_name]]} {
        lappend siblings $cell
        lappend registers {*}[gate_registers $cell]
      } else {
        lappend registers $cell
      }
    }
    set enables_before [lmap sibling $siblings { window_slack [get_pins $sibling/ENA] max }]
    lassign [gate_register_margins $registers] outputs_before inputs_before
    set output_floor [expr {$outputs_before eq "INF" ? $setup_floor : min($setup_floor, $outputs_before)}]
    set input_floor [expr {$inputs_before eq "INF" ? $hold_floor : min($hold_floor, $inputs_before)}]

    $inst swapMaster $slower
    set swapped {}
    foreach register $registers {
      if {[gate_worst [gate_pins $register output] max] >= $output_floor} {
        continue
      }
      set reg_inst [$block findInst $register]
      set reg_master [$reg_inst getMaster]
      if {![regexp {^(DFF|SDF)\S+_R$} [$reg_master getName]]} {
        continue
      }
      set faster [$db findMaster [regsub {_R$} [$reg_master getName] _L]]
      if {$faster eq "NULL"} {
        continue
      }
      $reg_inst swapMaster $faster
      if {[gate_worst [gate_pins $register input] min] < $input_floor} {
        $reg_inst swapMaster $reg_master
      } else {
        lappend swapped [list $reg_inst $reg_master]
      }
    }
    lassign [gate_register_margins $registers] outputs inputs
    set after [window_slack [get_pins $gate/ENA] max]
    set before [lindex $enables_before [lsearch -exact $siblings $gate]]
    set keep [expr {$after > $before}]
    foreach sibling $siblings enable_before $enables_before {
      set enable [get_pins $sibling/ENA]
      set now [window_slack $enable max]
      if {$now ne "INF" && $now < min($enable_before, $target)} {
        set keep 0
      }
      set hold [window_slack $enable min]
      if {$hold ne "INF" && $hold < $hold_floor} {
        set keep 0
      }
    }
    if {($outputs ne "INF" && $outputs < $output_floor) || ($inputs ne "INF" && $inputs < $input_floor)} {
      set keep 0
    }
    set report [format "%s (%d gates, %d registers): enable of %s %.1f to %.1f ps, registers' outputs %s to %s ps, inputs' hold %s to %s ps, %d registers in the faster flavour" \
      $buffer [llength $siblings] [llength $registers] $gate $before $after \
      [format %.1f $outputs_before] [format %.1f $outputs] [format %.1f $inputs_before] [format %.1f $inputs] [llength $swapped]]
    if {!$keep} {
      $inst swapMaster $master
      foreach item $swapped {
        [lindex $item 0] swapMaster [lindex $item 1]
      }
      puts "gates: clock buffer left, $report"
      continue
    }
    puts "gates: clock buffer slower, $report"
    incr slowed
  }
  puts "gates: [llength [lsort -unique $gates]] clock gates short of $target ps at the enable, $slowed clock buffers in the slower flavour"
}

gate_slower_clock_buffers $gate_setup_target $gate_setup_floor $gate_hold_floor

top_save 5_trial_gates
file copy -force $build/5_eco.spef $build/5_trial_gates.spef
file mtime $build/5_trial_gates.spef [clock seconds]
foreach path [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1] {
  puts [format "gates: max %.1f ps, %s to %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_stage 5_trial_gates
