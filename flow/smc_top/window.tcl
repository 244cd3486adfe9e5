source [file join [file dirname [info script]] setup.tcl]

# The window of a tile input, on the routed top.
#
# A tile input with a long path inside the tile and a short one has a narrow
# window between setup at SS and hold at FF. Flat timing of both levels reads
# such a pin several picoseconds under the top's own timing, which counts the
# tile from its views: on the layout of commit fab015a the tiles' inputs
# probe_data[21] read 9 to 11 ps less setup and about 1 ps less hold flat,
# and tile 7's missed flat hold by 0.8 ps at FF while tile 5's missed the
# top's own setup by 3.8 ps at SS. The routed rounds judge the window on the
# top's own timing alone, with fixed margins for the flat reading.
#
# This stage reads flat timing at both corners at every tile input
# (window_flat.tcl, on this stage's input), takes the difference from the
# top's own timing at the same pin as that pin's offset, and gives each pin
# four margins: the top's own setup and hold, and the flat setup and hold,
# each being its own timing plus its offset. The two hold margins and the
# top's own setup are bounds, and flat setup is what the stage raises within
# them. Where a margin is short, the buffers that drive that pin alone, back
# towards its port, are tried in each flavour and drive of a small buffer in
# every combination. A combination that keeps the three bounds and gives the
# best flat setup is kept; where none keeps them, the one with the best worst
# bound. Of two within 0.05 ps, the one that changes fewer buffers wins.
#
# The flat offsets come from the port budgets' reference: flat timing finds
# the mean clock arrival among the tiles' registers as well as the top's, and
# on the layout of commit f44822f it counted from a tile register at
# 739.6 ps at SS, where the top's own timing counted from a top register at
# 718.5 ps. Flat setup at the tiles' probe_data[21] read 23 ps under the
# top's own, and hold at FF 5.8 ps over it. Changing flavours alone left
# tile 7's pin at -14.4 ps, with its three buffers in the faster flavour and
# 10.5 ps of the top's own hold; a delay buffer of drive 4 there costs 9 ps
# more at SS than one of drive 2, and 3.9 ps more at FF.
#
# A flavour changes no wire, since both flavours of a cell have the same
# footprint and pins. A new drive changes the cell's width and its pins, so
# when one is taken the changed cells are legalized and their nets routed
# again, and the stage extracts its own wires.
set window_setup_target 1.0
set window_hold_target 3.0
set window_flat_hold_target 1.0
set window_flat_setup_target 0.0
# at most 2^10 trials a pin in flavours alone, and 8^4 with the drives
set window_chain_limit 10
set window_drive_chain_limit 4
set window_drives {BUFx2 BUFx3 BUFx4 BUFx4f}

top_open 5_eco $timing_corners 1 1

# flat readings, by tile and pin, from one session a corner
proc window_read_flat {file side} {
  set values [dict create]
  set in [open $file]
  gets $in header
  if {$header ne "corner\ttile\tpin\tsetup_ps\thold_ps"} {
    error "window: unexpected header in $file"
  }
  while {[gets $in line] >= 0} {
    lassign [split $line \t] corner tile pin setup hold
    dict set values "$tile/$pin" [expr {$side eq "max" ? $setup : $hold}]
  }
  close $in
  if {[dict size $values] == 0} {
    error "window: no reading in $file"
  }
  return $values
}
set flat_setup [window_read_flat $build/window/flat_SS.tsv max]
set flat_hold [window_read_flat $build/window/flat_FF.tsv min]

proc window_slack {pin side} {
  set value [get_property $pin slack_$side]
  if {![string is double -strict $value] || abs($value) > 1e9} {
    return INF
  }
  return $value
}

# the four margins of a pin, given its offsets
proc window_margins {pin offsets} {
  lassign $offsets setup_offset hold_offset
  set setup [window_slack $pin max]
  set hold [window_slack $pin min]
  list [expr {$setup - $::window_setup_target}] [expr {$hold - $::window_hold_target}] \
    [expr {$setup + $setup_offset - $::window_flat_setup_target}] [expr {$hold + $hold_offset - $::window_flat_hold_target}]
}

proc window_worst {margins} {
  tcl::mathfunc::min {*}$margins
}

# A combination's score: the worst of the three bounds while one is short,
# and the flat setup margin once all three hold.
proc window_score {margins} {
  lassign $margins own_setup own_hold flat_setup flat_hold
  set bound [expr {min($own_setup, $own_hold, $flat_hold)}]
  if {$bound < 0.0} {
    return [list $bound -1e9]
  }
  list 0.0 [expr {min($flat_setup, 0.0)}]
}

# whether score a is better than score b by more than 0.05 ps, or within
# 0.05 ps of it (-1 worse, 0 within, 1 better)
proc window_compare {a b} {
  foreach x $a y $b {
    if {$x > $y + 0.05} {
      return 1
    }
    if {$x < $y - 0.05} {
      return -1
    }
  }
  return 0
}

# Buffers back from a pin towards its port, each driving this chain alone.
proc window_chain {pin} {
  set chain {}
  set cursor [get_nets -of_objects $pin]
  while {[llength $chain] < $::window_chain_limit} {
    set driver [get_pins -quiet -of_objects $cursor -filter "direction == output"]
    if {[llength $driver] != 1 || [llength [get_pins -quiet -of_objects $cursor -filter "direction == input"]] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $cell ref_name]]} {
      break
    }
    lappend chain [[ord::get_db_block] findInst [get_full_name $cell]]
    set cursor [get_nets -of_objects [get_pins "[get_full_name $cell]/A"]]
  }
  return $chain
}

# the other flavour of a master, or NULL
proc window_other_flavour {master} {
  set name [$master getName]
  foreach {from to} {_R _L _L _R} {
    if {[string match *$from $name]} {
      return [[ord::get_db] findMaster [regsub "${from}\$" $name $to]]
    }
  }
  return NULL
}

# the masters a buffer may take: its own, its other flavour, and with a
# short chain each drive of the small buffers in both flavours
proc window_options {master with_drives} {
  set options [list $master]
  set other [window_other_flavour $master]
  if {$other ne "NULL"} {
    lappend options $other
  }
  if {$with_drives} {
    foreach flavour $::kit_flavours {
      set tag [kit_flavour_tag $flavour]
      foreach drive $::window_drives {
        set candidate [[ord::get_db] findMaster ${drive}_ASAP7_75t_$tag]
        if {$candidate ne "NULL" && $candidate ni $options} {
          lappend options $candidate
        }
      }
    }
  }
  return $options
}

set judged 0
set changed_pins 0
set swapped 0
set resized {}
set summary {}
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
    set key [get_full_name $pin]
    if {![dict exists $flat_setup $key] || ![dict exists $flat_hold $key]} {
      continue
    }
    set setup [window_slack $pin max]
    set hold [window_slack $pin min]
    if {$setup eq "INF" || $hold eq "INF" || [dict get $flat_setup $key] eq "INF" || [dict get $flat_hold $key] eq "INF"} {
      continue
    }
    incr judged
    set offsets [list [expr {[dict get $flat_setup $key] - $setup}] [expr {[dict get $flat_hold $key] - $hold}]]
    set before [window_margins $pin $offsets]
    if {[window_worst $before] >= 0.0} {
      continue
    }

    # every combination of masters along the chain, code 0 being the
    # layout's own
    set chain [window_chain $pin]
    set size [llength $chain]
    set own [lmap inst $chain { $inst getMaster }]
    set with_drives [expr {$size <= $::window_drive_chain_limit}]
    set options [lmap master $own { window_options $master $with_drives }]
    set combinations 1
    foreach list $options {
      set combinations [expr {$combinations * [llength $list]}]
    }
    set best_score [window_score $before]
    set best_choice [lrepeat $size 0]
    set best_margins $before
    set best_count 0
    for {set code 1} {$code < $combinations} {incr code} {
      set rest $code
      set choice {}
      set count 0
      for {set i 0} {$i < $size} {incr i} {
        set n [llength [lindex $options $i]]
        set index [expr {$rest % $n}]
        set rest [expr {$rest / $n}]
        lappend choice $index
        if {$index != 0} {
          incr count
        }
        [lindex $chain $i] swapMaster [lindex $options $i $index]
      }
      set margins [window_margins $pin $offsets]
      set score [window_score $margins]
      set compared [window_compare $score $best_score]
      if {$compared > 0 || ($compared == 0 && $count < $best_count)} {
        set best_score $score
        set best_choice $choice
        set best_margins $margins
        set best_count $count
      }
    }
    set names {}
    for {set i 0} {$i < $size} {incr i} {
      set inst [lindex $chain $i]
      set master [lindex $options $i [lindex $best_choice $i]]
      # a new drive is taken once the router follows the changes, below
      if {[$master getWidth] != [[lindex $own $i] getWidth]} {
        $inst swapMaster [lindex $own $i]
        lappend resized [list $inst $master]
      } else {
        $inst swapMaster $master
      }
      if {$master ne [lindex $own $i]} {
        lappend names "[$inst getName] [[lindex $own $i] getName] to [$master getName]"
        incr swapped
      }
    }
    if {[llength $names]} {
      incr changed_pins
    }
    set line [format "window: %s, %d buffers, margins %s before, %s after (own setup, own hold, flat setup, flat hold)" \
      $key [llength $chain] [lmap v $before { format %.1f $v }] [lmap v $best_margins { format %.1f $v }]]
    puts $line
    foreach name $names {
      puts "window:   $name"
    }
    lappend summary $line
  }
}
puts "window: $judged tile inputs judged, $changed_pins changed, $swapped buffers in another master, [llength $resized] of them in another drive"

# The top's own registers whose flat setup misses, at inputs whose port
# budget flat timing counts from the later reference: the register and the
# cells of its worst path take the faster flavour, one at a time from the
# register back, each kept while the pin's bounds hold and every path
# through the changed cell keeps the top's own hold target.
proc window_hold_through {inst} {
  set worst INF
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    set hold [window_slack $pin min]
    if {$hold ne "INF" && ($worst eq "INF" || $hold < $worst)} {
      set worst $hold
    }
  }
  return $worst
}

set register_pins 0
set register_swaps 0
foreach key [dict keys $flat_setup] {
  if {![string match top/* $key] || ![dict exists $flat_hold $key]} {
    continue
  }
  set name [string range $key 4 end]
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set setup [window_slack $pin max]
  set hold [window_slack $pin min]
  if {$setup eq "INF" || $hold eq "INF"} {
    continue
  }
  set offsets [list [expr {[dict get $flat_setup $key] - $setup}] [expr {[dict get $flat_hold $key] - $hold}]]
  set before [window_margins $pin $offsets]
  if {[lindex $before 2] >= 0.0} {
    continue
  }
  incr register_pins
  set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
  set cells [list [get_cells -of_objects $pin]]
  foreach point [lreverse [get_property $path points]] {
    set point_pin [get_property $point pin]
    if {[get_property $point_pin direction] eq "output" && ![get_property $point_pin is_port]} {
      set cell [get_cells -of_objects $point_pin]
      if {$cell ni $cells} {
        lappend cells $cell
      }
    }
  }
  set best_score [window_score $before]
  set best_margins $before
  set names {}
  foreach cell $cells {
    if {[lindex $best_margins 2] >= 0.0} {
      break
    }
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    set own [$inst getMaster]
    if {![string match *_R [$own getName]]} {
      continue
    }
    set faster [window_other_flavour $own]
    if {$faster eq "NULL"} {
      continue
    }
    set hold_before [window_hold_through $inst]
    $inst swapMaster $faster
    set margins [window_margins $pin $offsets]
    set hold_after [window_hold_through $inst]
    set hold_kept [expr {$hold_after eq "INF" || $hold_after >= min($window_hold_target, $hold_before eq "INF" ? $window_hold_target : $hold_before)}]
    if {$hold_kept && [window_compare [window_score $margins] $best_score] > 0} {
      set best_score [window_score $margins]
      set best_margins $margins
      lappend names "[$inst getName] [$own getName] to [$faster getName]"
      incr register_swaps
    } else {
      $inst swapMaster $own
    }
  }
  set line [format "window: %s, %d cells, margins %s before, %s after (own setup, own hold, flat setup, flat hold)" \
    $name [llength $cells] [lmap v $before { format %.1f $v }] [lmap v $best_margins { format %.1f $v }]]
  puts $line
  foreach change $names {
    puts "window:   $change"
  }
  lappend summary $line
}
puts "window: $register_pins top register inputs short of flat setup, $register_swaps cells in the faster flavour"
set out [open $build/reports/5_window.tsv w]
puts $out [join $summary \n]
close $out

# Flavours change no wire, so without a new drive the routes and their
# extraction stand. A new drive's cell is legalized with every other cell
# held, and the nets of the cells that moved or changed are routed again.
if {[llength $resized] == 0} {
  top_save 5_window
  file copy -force $build/5_eco.spef $build/5_window.spef
  file copy -force $build/reports/5_eco.drc $build/reports/5_window.drc
  # a copy keeps its source's date, which make would take for a stale stage
  file mtime $build/5_window.spef [clock seconds]
} else {
  set block [ord::get_db_block]
  set changes $resized
  set resized [lmap change $changes { lindex $change 0 }]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $resized} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set origins [dict create]
  global_route -start_incremental
  foreach change $changes {
    lassign $change inst master
    dict set origins [$inst getName] [$inst getLocation]
    $inst swapMaster $master
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach inst $resized {
    if {[$inst getLocation] ne [dict get $origins [$inst getName]]} {
      puts "window: [$inst getName] moved from [dict get $origins [$inst getName]] to [$inst getLocation]"
    }
  }
  set rerouted {}
  foreach inst $resized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $rerouted} {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted $net
      }
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/reports/5_window.drc -verbose 1
  puts "window: [llength $resized] buffers in another drive, [llength $rerouted] nets routed again"
  top_save 5_window
  top_extract 5_window
}
foreach side {max min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 3 -endpoint_path_count 1] {
    puts [format "window: %s %.1f ps, %s to %s" $side [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
report_hold_cells $build/reports/5_window.hold
report_stage 5_window
