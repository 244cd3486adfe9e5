set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set skew_limit_ps 120.0
set tile_count 8

set rows {}
set failures 0
proc figure {name value limit verdict {where ""}} {
  lappend ::rows [list $name $value $limit $verdict $where]
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
}
proc at_least {name value limit {where ""}} {
  figure $name [format %.1f $value] ">= $limit" [expr {$value >= $limit ? "PASS" : "FAIL"}] $where
}
proc at_most {name value limit {where ""}} {
  figure $name [format %.1f $value] "<= $limit" [expr {$value <= $limit ? "PASS" : "FAIL"}] $where
}

if {[lsearch -glob $::env(FLAT_LIBS) *_${corner}_*] < 0} {
  puts "FAIL flat timing $mode $corner: no library of the corner $corner"
  exit 1
}
source [file join [file dirname [info script]] flat_link.tcl]
if {[catch {flat_link $::env(FLAT_LIBS) $::env(FLAT_TILE_NETLIST) $::env(FLAT_TOP_NETLIST) \
    [file rootname $::env(FLAT_RESULTS)].physical.v $::env(FLAT_TOP_SPEF) $::env(FLAT_TILE_SPEF) \
    $::env(FLAT_SDC)} tiles]} {
  puts "FAIL flat timing $mode $corner: $tiles"
  exit 1
}
figure tile_instances [llength $tiles] "== $tile_count" [expr {[llength $tiles] == $tile_count ? "PASS" : "FAIL"}]

# Every loaded net must carry parasitics, or the paths through it are
# optimistic. A driver with no load (an unread input) or a constant one (a
# tie cell) needs none.
set report [file rootname $::env(FLAT_RESULTS)]
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set fh [open $report.annotation w]
puts $fh $annotation
close $fh
proc loads_of {name} {
  set port [get_ports -quiet $name]
  if {$port ne ""} {
    set net [get_nets -quiet $name]
  } else {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      return -1
    }
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      return 0
    }
    set net [get_nets -quiet -of_objects $pin]
  }
  if {$net in {"" NULL}} {
    return 0
  }
  expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
    + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}
}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found \d+ partially} $annotation -> count listing]} {
  figure unannotated_drivers unread "== 0" FAIL "no count in the annotation report"
} else {
  set loaded {}
  foreach name [string trim $listing] {
    if {[loads_of $name] != 0} {
      lappend loaded $name
    }
  }
  figure unannotated_loads [llength $loaded] "== 0" [expr {[llength $loaded] == 0 ? "PASS" : "FAIL"}] \
    [expr {[llength $loaded] ? "[lrange $loaded 0 4]" : "$count unannotated drivers, none with a load"}]
}

# setup and hold over the whole engine
proc worst_path {side} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    return ""
  }
  format "%s to %s" [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}
foreach {side word} {max setup min hold} {
  set slack [worst_slack -$side]
  set where [worst_path $side]
  if {$where eq "" || abs($slack) > 1e9} {
    figure ${word}_wns_ps none ">= 0" FAIL "no path is timed"
    continue
  }
  at_least ${word}_wns_ps $slack 0 $where
  figure ${word}_tns_ps [format %.1f [total_negative_slack -$side]] "" ""
}

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $report.setup
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $report.hold

# Skew is the spread of the late clock arrival at the active edge of every
# edge-triggered register, top and tiles together. The banks and the clock
# gates are left out: both are clocked early on purpose. A register behind
# an inverted clock takes its active transition from the other source edge.
proc active_transition {pin} {
  set transition ""
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set transition [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $transition
}

proc spread_of {level values} {
  if {[llength $values] == 0} {
    return ""
  }
  set values [lsort -real -index 0 $values]
  format "%d %s registers at %.1f to %.1f ps" [llength $values] $level [lindex $values 0 0] [lindex $values end 0]
}

set tile_registers 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [$clock waveform] rise_time fall_time
  set latencies [dict create top {} tile {}]
  set unreached 0
  foreach {source_edge time} [list rise $rise_time fall $fall_time] {
    foreach pin [all_registers -${source_edge}_clock $clock -edge_triggered -clock_pins] {
      set lib_cell [get_lib_cells -of_objects [$pin instance]]
      if {[get_property $lib_cell is_memory] || [string match ICG* [get_name $lib_cell]]} {
        continue
      }
      set transition [active_transition $pin]
      set arrival [expr {$transition eq "" ? "" : [get_property $pin arrival_max_$transition]}]
      if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
        incr unreached
        continue
      }
      set pin_name [get_full_name $pin]
      set level [expr {[string match *u_tile/* $pin_name] ? "tile" : "top"}]
      dict lappend latencies $level [list [expr {$arrival - [sta::time_sta_ui $time]}] $pin_name]
    }
  }
  set all [lsort -real -index 0 [concat [dict get $latencies top] [dict get $latencies tile]]]
  if {[llength $all] == 0} {
    figure skew_${name}_ps none "<= $skew_limit_ps" "" "the clock reaches no edge-triggered register"
    continue
  }
  incr tile_registers [llength [dict get $latencies tile]]
  set spreads [lmap level {top tile} { spread_of $level [dict get $latencies $level] }]
  at_most skew_${name}_ps [expr {[lindex $all end 0] - [lindex $all 0 0]}] $skew_limit_ps \
    "[join [lsearch -all -inline -not $spreads {}] {, }]; earliest [lindex $all 0 1], latest [lindex $all end 1]"
  if {$unreached > 0} {
    figure unreached_${name} $unreached "== 0" FAIL "registers of the clock with no arrival"
  }
}

if {$tile_registers == 0} {
  figure tile_registers 0 "> 0" FAIL "no clock reaches a register inside a tile"
}

# one table, a results file for the summary and the verdict
set out [open $::env(FLAT_RESULTS) w]
puts [format "%-22s %12s %10s %-5s %s" "$mode $corner" value limit "" ""]
foreach row $rows {
  lassign $row name value limit verdict where
  puts [format "%-22s %12s %10s %-5s %s" $name $value $limit $verdict $where]
  puts $out [join [list $mode $corner {*}$row] \t]
}
close $out
if {$failures > 0} {
  puts "FAIL flat timing $mode $corner: $failures of [llength $rows] figures missed"
  exit 1
}
puts "PASS flat timing $mode $corner"
exit 0
