source [file join [file dirname [info script]] setup.tcl]

# Two rounds, each in a session of its own that reads the routes of the one
# before and finds the port budgets' reference register on them.
if {![info exists eco_round]} {
  set eco_round 1
}
set eco_from [dict get {1 5_route 2 5_eco_1} $eco_round]
set eco_to [dict get {1 5_eco_1 2 5_eco} $eco_round]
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

# Repairs on extracted wires, routed again where cells changed. New and
# changed nets are timed on their global routes until they are extracted,
# and the detailed routes of long repaired nets have moved their paths by
# tens of picoseconds, so a round that leaves setup or hold worse than it
# found them is taken back.
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
layout_trial_begin

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $routed_setup_margin
# Hold is repaired to 12 ps everywhere, which leaves the quadrant data
# inputs their setup, and to the routed margin on the port paths into the
# tiles.
repair_timing -hold -hold_margin 12 {*}[layout_options hold_repair]
eco_pad_tile_inputs $delay_buffer $routed_hold_margin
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

report_hold_cells $build/reports/$eco_to.hold
report_stage $eco_to
