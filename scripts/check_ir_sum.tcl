package require json

# The drops of the tile and the top add on each rail. Each level's sign-off
# run gives its drop at its own workload power, and the workload reaches only
# a share of the peak, so the sum is scaled up by that share and by the 1.25
# margin before it is held to the limit.
set limit_pct 3.0
set margin 1.25
set levels {smc_tile smc_top}

set failures 0
set notes {}
proc fail {message} {
  lappend ::notes "FAIL $message"
  incr ::failures
}

proc load {path} {
  if {![file exists $path]} {
    fail "no report at $path"
    return {}
  }
  set in [open $path]
  set text [read $in]
  close $in
  if {[catch {json::json2dict $text} report]} {
    fail "$path is not JSON: $report"
    return {}
  }
  return $report
}

proc figure_of {report name} {
  if {[dict exists $report figures $name]} {
    set value [dict get $report figures $name]
    if {[string is double -strict $value]} {
      return $value
    }
  }
  return ""
}

# drop per rail from the items drop/NET of the check ir
proc drops_of {level report} {
  set drops [dict create]
  if {![dict exists $report checks ir items]} {
    fail "$level: the report holds no ir check"
    return $drops
  }
  foreach item [dict get $report checks ir items] {
    set name [dict get $item name]
    if {![regexp {^drop/(\S+)$} $name -> rail]} {
      continue
    }
    if {[dict get $item status] eq "error" || ![regexp {^([-+0-9.eE]+) ?%} [dict get $item text] -> value]} {
      fail "$level: $name gave no figure ([dict get $item text])"
      continue
    }
    dict set drops $rail $value
  }
  if {[dict size $drops] == 0} {
    set value [figure_of $report ir_drop_pct]
    if {$value eq ""} {
      fail "$level: no drop on any rail"
    } else {
      lappend ::notes "note $level: no drop per rail, so its worst rail ($value%) stands for each"
      dict set drops * $value
    }
  }
  return $drops
}

set reports [dict create]
foreach level $levels variable {IR_TILE_REPORT IR_TOP_REPORT} {
  set report [load $::env($variable)]
  dict set reports $level $report
  if {$report ne {} && (![dict exists $report name] || [dict get $report name] ne $level)} {
    fail "$::env($variable) is not the report of $level"
  }
}

set rows {}
set drops [dict create]
set power [dict create]
foreach level $levels {
  set report [dict get $reports $level]
  if {$report eq {}} {
    continue
  }
  dict set drops $level [drops_of $level $report]
  dict for {rail value} [dict get $drops $level] {
    lappend rows [list "$level $rail drop_pct" $value "" "" "at its own power"]
  }
  set value [figure_of $report power_mw]
  if {$value eq ""} {
    fail "$level: no power_mw, so its drop rests on no known workload"
  } else {
    dict set power $level $value
  }
}

# reached share of the peak, the lower of probes and beats
set share ""
set bench [dict get $reports smc_top]
foreach kind {probe beat} {
  set value [figure_of $bench bench_min_peak_${kind}_pct]
  if {$value eq ""} {
    set value [figure_of $bench bench_peak_${kind}_pct]
  }
  if {$value eq ""} {
    fail "the workload run's peak_${kind}_pct is missing"
    continue
  }
  lappend rows [list "workload peak_${kind}_pct" $value "" "" ""]
  if {$share eq "" || $value / 100.0 < $share} {
    set share [expr {$value / 100.0}]
  }
}
if {$share ne "" && $share <= 0} {
  fail "the workload reached none of the peak"
  set share ""
}

# The scaling holds only for a drop at the workload's own power, so the run
# that gave each level's power is shown beside it.
foreach level $levels {
  if {![dict exists $power $level]} {
    continue
  }
  set run "no run named"
  if {[dict exists [dict get $reports $level] checks power items]} {
    foreach item [dict get [dict get $reports $level] checks power items] {
      if {[dict get $item name] eq "total"} {
        regexp {on the run (\S+?),} [dict get $item text] -> run
      }
    }
  }
  lappend rows [list "$level power_mw" [format %.2f [dict get $power $level]] "" "" "on $run"]
  if {$run ne "test=workload"} {
    lappend notes "note $level: its power comes from $run, not from the workload run"
  }
}

# engine drop per rail
proc rail_drop {drops rail} {
  foreach key [list $rail *] {
    if {[dict exists $drops $key]} {
      return [dict get $drops $key]
    }
  }
  return ""
}
set judged 0
if {[dict size $drops] == [llength $levels] && $share ne ""} {
  set rails [lsort -unique [concat {*}[lmap level $levels { dict keys [dict get $drops $level] }]]]
  if {[llength $rails] > 1} {
    set rails [lsearch -all -inline -not -exact $rails *]
  }
  foreach rail $rails {
    set tile_drop [rail_drop [dict get $drops smc_tile] $rail]
    set top_drop [rail_drop [dict get $drops smc_top] $rail]
    if {$tile_drop eq "" || $top_drop eq ""} {
      fail "$rail has a drop in one level only"
      continue
    }
    set engine [expr {($tile_drop + $top_drop) * $margin / $share}]
    set verdict [expr {$engine <= $limit_pct ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failures
    }
    incr judged
    lappend rows [list "$rail drop_pct" [format %.3f $engine] "<= $limit_pct" $verdict \
      [format "(tile %.3f + top %.3f) x %.2f / %.3f" $tile_drop $top_drop $margin $share]]
  }
}
if {$judged == 0} {
  fail "no rail was judged"
}

puts [format "%-26s %10s %8s %-5s %s" figure value limit "" ""]
foreach row $rows {
  puts [format "%-26s %10s %8s %-5s %s" {*}$row]
}
foreach note $notes {
  puts $note
}
if {$failures > 0} {
  puts "FAIL engine static drop: $failures failed"
  exit 1
}
puts "PASS engine static drop at $margin times the peak workload"
exit 0
