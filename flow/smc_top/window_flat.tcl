# Flat timing of both levels at one corner, read at every tile input and at
# the data pins of the top's registers: the worst setup and hold slack of the
# paths through each input into its tile, and into each register,
# for the top's window stage (window.tcl), which compares them with the
# top's own timing at the same pins. One corner a session, as the project's
# flat timing runs, so that each reading is the one that check makes.
source [file join [file dirname [info script]] .. .. scripts flat_link.tcl]

set corner $::env(WINDOW_CORNER)
set results $::env(WINDOW_RESULTS)
set tiles [flat_link $::env(WINDOW_LIBS) $::env(WINDOW_TILE_NETLIST) $::env(WINDOW_TOP_NETLIST) \
  [file rootname $results].physical.v $::env(WINDOW_TOP_SPEF) $::env(WINDOW_TILE_SPEF) $::env(WINDOW_SDC)]
if {[llength $tiles] == 0} {
  error "window: no tile in the linked engine"
}

set out [open $results.partial w]
puts $out "corner\ttile\tpin\tsetup_ps\thold_ps"
set rows 0
foreach tile $tiles {
  set tile_name [get_full_name $tile]
  foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
    # an untimed pin (the clock, a constant) reads empty or INF
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $setup] || abs($setup) > 1e9} {
      set setup INF
    }
    if {![string is double -strict $hold] || abs($hold) > 1e9} {
      set hold INF
    }
    if {$setup eq "INF" && $hold eq "INF"} {
      continue
    }
    set fields [list $corner $tile_name [string range [get_full_name $pin] [string length $tile_name/] end]]
    foreach value [list $setup $hold] {
      lappend fields [expr {$value eq "INF" ? "INF" : [format %.2f $value]}]
    }
    puts $out [join $fields \t]
    incr rows
  }
}
# and at the data pins of the top's own registers, under the tile name "top"
foreach pin [all_registers -edge_triggered -data_pins] {
  set name [get_full_name $pin]
  if {[string match *u_tile/* $name]} {
    continue
  }
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {![string is double -strict $setup] || abs($setup) > 1e9 || ![string is double -strict $hold] || abs($hold) > 1e9} {
    continue
  }
  puts $out [join [list $corner top $name [format %.2f $setup] [format %.2f $hold]] \t]
  incr rows
}
close $out
if {$rows == 0} {
  error "window: no tile input is timed"
}
file rename -force $results.partial $results
puts "window: $rows tile inputs timed flat at $corner"
