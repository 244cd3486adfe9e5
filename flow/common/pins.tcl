proc pins_bit_compare {left right} {
  regexp {^(.*?)(?:\[(\d+)\])?$} $left -> left_bus left_bit
  regexp {^(.*?)(?:\[(\d+)\])?$} $right -> right_bus right_bit
  if {$left_bus ne $right_bus} {
    return [string compare $left_bus $right_bus]
  }
  if {$left_bit eq "" || $right_bit eq ""} {
    return [string compare $left_bit $right_bit]
  }
  expr {$left_bit - $right_bit}
}

# port names that match the patterns, buses in ascending bit order
proc pins_named {args} {
  set names {}
  foreach pattern $args {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  lsort -unique -command pins_bit_compare $names
}

# bits low to high of a bus
proc pins_bits {bus low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

proc pins_on_edge {edge names} {
  if {[llength $names] > 0} {
    set_io_pin_constraint -region $edge:* -pin_names $names
  }
}

proc pins_in_order {names} {
  if {[llength $names] > 0} {
    set_io_pin_constraint -group -order -pin_names $names
  }
}

# every port must have a side
proc pins_check_assigned {assigned} {
  set missing {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[lsearch -exact $assigned $name] < 0} {
      lappend missing $name
    }
  }
  if {[llength $missing] > 0} {
    error "ports without a side: [lrange $missing 0 19]"
  }
}

# origin and step of a layer's tracks, in database units across its direction
proc pins_tracks {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set lines [expr {[$layer getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
  list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]
}

# Pins in a row along one edge, a track apart by the given count from the
# first track at or after start (um). The edge lies at the given coordinate,
# and the die is on the side of inward (1 or -1).
proc pins_place_along {names layer_name edge inward start tracks_apart} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [expr {double([$layer getWidth]) / $dbu}]
  set length [expr {4 * $width}]
  lassign [pins_tracks $layer_name] origin step
  set track [expr {int(ceil(($start * $dbu - $origin) / double($step)))}]
  set depth [expr {$edge + $inward * $length / 2}]
  foreach name $names {
    set along [expr {double($origin + $track * $step) / $dbu}]
    if {[$layer getDirection] eq "VERTICAL"} {
      place_pin -pin_name $name -layer $layer_name -location [list $along $depth] -pin_size [list $width $length]
    } else {
      place_pin -pin_name $name -layer $layer_name -location [list $depth $along] -pin_size [list $length $width]
    }
    incr track $tracks_apart
  }
  expr {double($origin + $track * $step) / $dbu}
}
