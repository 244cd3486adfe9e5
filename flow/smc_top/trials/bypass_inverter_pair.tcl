source [file join [file dirname [info script]] .. setup.tcl]

# Trial, outside the build, on the routed top of commit c5e099a (its 5_eco
# stage): an end short of the target whose driver is an inverter fed by an
# inverter takes its signal from the net ahead of the pair, which has the
# same polarity, where the estimates show a gain and the end keeps the hold
# floor; only the short nets at the pair are routed again. On that layout
# the enable of link 2's place 4 clock gate went from -2.2 to +7.0 ps on the
# estimates and met setup once routed, while the enable of place 2, which the
# estimates left, went from -0.0 to -2.0 ps on the new routes of its
# neighbourhood, so the top still missed. The flow does not use it.
set mend_setup_target 1.0
set mend_hold_floor 5.0

top_open 5_eco $timing_corners 1 1

proc mend_drop_wire {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

proc mend_slack {pin side} {
  set value [get_property $pin slack_$side]
  if {![string is double -strict $value] || abs($value) > 1e9} {
    return INF
  }
  return $value
}

# the cell that drives a net alone, if it is an inverter
proc mend_inverter_driver {net} {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1 || [get_property $drivers is_port]} {
    return ""
  }
  set cell [get_cells -of_objects $drivers]
  if {![string match INVx* [get_property $cell ref_name]]} {
    return ""
  }
  return [get_full_name $cell]
}

proc mend_bypass_pairs {target hold_floor} {
  set block [ord::get_db_block]
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $target] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      lappend ends [get_full_name $pin]
    }
  }
  set moved 0
  foreach name [lsort -unique $ends] {
    set pin [get_pins $name]
    set last [mend_inverter_driver [get_nets -of_objects $pin]]
    if {$last eq ""} {
      continue
    }
    set first [mend_inverter_driver [get_nets -of_objects [get_pins $last/A]]]
    if {$first eq ""} {
      continue
    }
    set source [get_nets -of_objects [get_pins $first/A]]
    set setup [mend_slack $pin max]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set from [$iterm getNet]
    set to [$block findNet [get_full_name $source]]
    if {$to eq "NULL" || [$to getSigType] ne "SIGNAL"} {
      continue
    }
    $iterm disconnect
    $iterm connect $to
    mend_drop_wire $from
    mend_drop_wire $to
    set after [mend_slack $pin max]
    set hold [mend_slack $pin min]
    if {$after eq "INF" || $after < $setup + 1.0 || ($hold ne "INF" && $hold < $hold_floor)} {
      $iterm disconnect
      $iterm connect $from
      puts [format "mend: %s left behind %s and %s, setup %.1f against %.1f ps" $name $first $last $after $setup]
      continue
    }
    puts [format "mend: %s moved ahead of %s and %s, setup %.1f to %.1f ps, hold %s ps" $name $first $last \
      $setup $after [expr {$hold eq "INF" ? $hold : [format %.1f $hold]}]]
    incr moved
  }
  puts "mend: [llength [lsort -unique $ends]] ends short of $target ps of setup, $moved moved ahead of a pair of inverters"
}

set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
layout_trial_begin
global_route -start_incremental
mend_bypass_pairs $mend_setup_target $mend_hold_floor
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/reports/5_trial_bypass.drc -verbose 1

top_save 5_trial_bypass
top_extract 5_trial_bypass
set setup_after [sta::worst_slack -max]
set hold_after [sta::worst_slack -min]
puts [format "mend: setup %.1f to %.1f ps, hold %.1f to %.1f ps" $setup_before $setup_after $hold_before $hold_after]
foreach side {max min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1] {
    puts [format "mend: %s %.1f ps, %s to %s" $side [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
set worse [expr {$setup_after < min($setup_before, 0.0) - 0.5 || $hold_after < min($hold_before, 0.0) - 0.5}]
if {$worse && [layout_trial_end 1]} {
  puts "mend: taken back"
  top_save 5_trial_bypass
  file copy -force $build/5_eco.spef $build/5_trial_bypass.spef
  file copy -force $build/reports/5_eco.drc $build/reports/5_trial_bypass.drc
  file mtime $build/5_trial_bypass.spef [clock seconds]
} else {
  layout_trial_end 0
}
report_hold_cells $build/reports/5_trial_bypass.hold
report_stage 5_trial_bypass
