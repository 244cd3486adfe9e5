# The routed tile against the requirements that sign-off leaves to the
# project: clock skew within the tile, hold buffer area and the share of SLVT
# cells. One corner a run, with that corner's libraries alone.
set skew_limit_ps 60.0
set hold_area_limit_pct 7.0
set slvt_limit_pct 35.0

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

set failures 0
proc verdict {name value limit} {
  set passed [expr {$value < $limit}]
  puts [format "%-4s %-22s %8.2f (limit %.1f)" [expr {$passed ? "PASS" : "FAIL"}] $name $value $limit]
  if {!$passed} {
    incr ::failures
  }
}

# cell area without taps and fill
set cell_area 0.0
set hold_area 0.0
set cells 0
set slvt_cells 0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
verdict hold_buffer_area_pct [expr {100.0 * $hold_area / $cell_area}] $hold_area_limit_pct
verdict slvt_cells_pct [expr {100.0 * $slvt_cells / $cells}] $slvt_limit_pct

# Skew is the spread of the late arrival at the flops' clock pins. Clock
# gates are left out: they are clocked early on purpose, and their own
# registers count.
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set cell_name [get_property [get_lib_cells -of_objects [$pin instance]] name]
  if {[string match ICG* $cell_name]} {
    continue
  }
  lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
puts [format "registers %d, clock arrival %.1f to %.1f ps" [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]
verdict clock_skew_ps [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] $skew_limit_ps

exit [expr {$failures > 0}]
