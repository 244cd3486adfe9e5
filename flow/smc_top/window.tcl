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
# top's own timing at the same pin as that pin's offset, and judges each pin
# by the worst of four margins: the top's own setup and hold, and the flat
# setup and hold, each being its own timing plus its offset. Where one of
# them is short, the buffers that drive that pin alone, back towards its
# port, are tried in both flavours in every combination, and the combination
# with the best worst margin is kept. A flavour changes no wire, since both
# flavours of a cell have the same footprint and pins, so the routed wires
# and their extraction stand.
set window_setup_target 1.0
set window_hold_target 1.0
set window_flat_hold_target 0.5
set window_flat_setup_floor -12.0
# at most 2^10 trials a pin
set window_chain_limit 10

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
    [expr {$setup + $setup_offset - $::window_flat_setup_floor}] [expr {$hold + $hold_offset - $::window_flat_hold_target}]
}

proc window_worst {margins} {
  tcl::mathfunc::min {*}$margins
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

set judged 0
set changed_pins 0
set swapped 0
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

    # every combination of flavours along the chain, code 0 being the
    # layout's own; the best worst margin wins, and of two within 0.05 ps the
    # one that changes fewer buffers
    set chain [window_chain $pin]
    set own [lmap inst $chain { $inst getMaster }]
    set other [lmap inst $chain { window_other_flavour [$inst getMaster] }]
    set size [llength $chain]
    set best_worst [window_worst $before]
    set best_code 0
    set best_margins $before
    set best_count 0
    for {set code 1} {$code < (1 << $size)} {incr code} {
      set count 0
      set usable 1
      for {set i 0} {$i < $size} {incr i} {
        if {($code >> $i) & 1} {
          if {[lindex $other $i] eq "NULL"} {
            set usable 0
          }
          incr count
        }
      }
      if {!$usable} {
        continue
      }
      for {set i 0} {$i < $size} {incr i} {
        [lindex $chain $i] swapMaster [lindex [expr {(($code >> $i) & 1) ? $other : $own}] $i]
      }
      set margins [window_margins $pin $offsets]
      set worst [window_worst $margins]
      if {$worst > $best_worst + 0.05 || ($worst > $best_worst - 0.05 && $count < $best_count)} {
        set best_worst $worst
        set best_code $code
        set best_margins $margins
        set best_count $count
      }
    }
    set names {}
    for {set i 0} {$i < $size} {incr i} {
      set inst [lindex $chain $i]
      if {($best_code >> $i) & 1} {
        $inst swapMaster [lindex $other $i]
        lappend names "[$inst getName] [[lindex $own $i] getName] to [[lindex $other $i] getName]"
        incr swapped
      } else {
        $inst swapMaster [lindex $own $i]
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
puts "window: $judged tile inputs judged, $changed_pins changed, $swapped buffers in the other flavour"
set out [open $build/reports/5_window.tsv w]
puts $out [join $summary \n]
close $out

# Flavours change no wire: the routes and their extraction stand.
top_save 5_window
file copy -force $build/5_eco.spef $build/5_window.spef
file copy -force $build/reports/5_eco.drc $build/reports/5_window.drc
# a copy keeps its source's date, which make would take for a stale stage
file mtime $build/5_window.spef [clock seconds]
foreach side {max min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 3 -endpoint_path_count 1] {
    puts [format "window: %s %.1f ps, %s to %s" $side [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
report_hold_cells $build/reports/5_window.hold
report_stage 5_window
