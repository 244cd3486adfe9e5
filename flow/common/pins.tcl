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
