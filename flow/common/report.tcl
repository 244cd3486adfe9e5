proc report_is_physical {master} {
  regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]
}

proc report_area_um2 {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc report_core_area_um2 {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set area [expr {$area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
  return $area
}

# cells by module, by flavour, and the share of the core they take
proc report_cells {file} {
  set logic_area 0.0
  set physical_area 0.0
  set macro_area 0.0
  set counts [dict create]
  set flavours [dict create R 0 L 0 SL 0]
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [report_area_um2 $master]}]
      dict incr counts "(macro) [$master getName]"
      continue
    }
    if {[report_is_physical $master]} {
      set physical_area [expr {$physical_area + [report_area_um2 $master]}]
      continue
    }
    incr cells
    set logic_area [expr {$logic_area + [report_area_um2 $master]}]
    set name [string map {\\ {}} [$inst getName]]
    set module [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "(top)"}]
    dict incr counts $module
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> tag]} {
      dict incr flavours $tag
    }
  }
  set core [report_core_area_um2]
  set out [open $file w]
  puts $out "cells\t$cells"
  puts $out "cell_area_um2\t[format %.1f $logic_area]"
  puts $out "tap_fill_area_um2\t[format %.1f $physical_area]"
  puts $out "macro_area_um2\t[format %.1f $macro_area]"
  puts $out "core_rows_area_um2\t[format %.1f $core]"
  if {$core > 0} {
    puts $out "utilization_pct\t[format %.1f [expr {100.0 * ($logic_area + $physical_area) / $core}]]"
  }
  foreach tag {R L SL} {
    puts $out "flavour_$tag\t[dict get $flavours $tag]\t[format %.1f [expr {100.0 * [dict get $flavours $tag] / max(1, $cells)}]]%"
  }
  foreach module [lsort [dict keys $counts]] {
    puts $out "module\t$module\t[dict get $counts $module]"
  }
  close $out
}

proc report_timing {file} {
  set out [open $file w]
  puts $out "wns_ps\t[format %.1f [sta::worst_slack -max]]"
  puts $out "tns_ps\t[format %.1f [sta::total_negative_slack -max]]"
  puts $out "hold_wns_ps\t[format %.1f [sta::worst_slack -min]]"
  close $out
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $file.paths
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $file.paths
}

proc report_stage {stage} {
  file mkdir $::build/reports
  report_cells $::build/reports/$stage.cells
  report_timing $::build/reports/$stage.timing
  set in [open $::build/reports/$stage.timing]
  puts [read $in]
  close $in
}

# early and late arrival in ps of the rising clock edge at a pin, in one scene
proc report_pin_arrival {pin clock scene} {
  set head "($clock ^) r "
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  list $early $late
}

# register clock pins of a clock, without macros and clock gates
proc report_register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# mean rising-edge arrival in ps of a clock's registers in one scene
proc report_register_mean {clock scene} {
  set sum 0.0
  set count 0
  foreach pin [report_register_clock_pins [get_clocks $clock]] {
    set times [report_pin_arrival $pin $clock $scene]
    if {$times ne {}} {
      set sum [expr {$sum + ([lindex $times 0] + [lindex $times 1]) / 2}]
      incr count
    }
  }
  expr {$sum / max($count, 1)}
}
