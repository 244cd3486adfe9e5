set design $::env(CHECK_BLOCK)
set hold_area_limit_pct 7.0
set slvt_limit_pct 35.0

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# the level's own logic cells: no macro, hardened block, tap or fill
set cells 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
set slvt_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}

set failures 0
puts [format "%-22s %10s %8s" $design value limit]
proc judge {name value operator limit detail} {
  set verdict [expr {[tcl::mathop::$operator $value $limit] ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
  puts [format "%-22s %10.2f %8s %-5s %s" $name $value "$operator $limit" $verdict $detail]
}
if {$cells == 0} {
  puts "FAIL $design: no logic cell in $::env(CHECK_DEF)"
  exit 1
}
judge hold_buffer_area_pct [expr {100.0 * $hold_area / $cell_area}] < $hold_area_limit_pct \
  [format "%d hold cells, %.1f of %.1f um2" $hold_cells $hold_area $cell_area]
judge slvt_cells_pct [expr {100.0 * $slvt_cells / $cells}] <= $slvt_limit_pct "$slvt_cells of $cells cells"

if {$failures > 0} {
  puts "FAIL cell mix $design: $failures missed"
  exit 1
}
puts "PASS cell mix $design"
exit 0
