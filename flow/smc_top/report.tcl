# spread of the register clock arrivals of each clock in each scene, and
# the arrival at every macro clock pin
proc report_clock_arrivals {file} {
  set out [open $file w]
  puts $out "clock\tscene\tregisters\tearliest_ps\tmean_ps\tlatest_ps"
  set scenes [lmap scene [sta::scenes] { $scene name }]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [report_register_clock_pins $clock]
    foreach scene $scenes {
      set sum 0.0
      set count 0
      set earliest 1e9
      set latest -1e9
      foreach pin $pins {
        set times [report_pin_arrival $pin $name $scene]
        if {$times eq {}} {
          continue
        }
        lassign $times early late
        set sum [expr {$sum + ($early + $late) / 2}]
        incr count
        set earliest [expr {min($earliest, $early)}]
        set latest [expr {max($latest, $late)}]
      }
      if {$count > 0} {
        puts $out [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f" $name $scene $count $earliest [expr {$sum / $count}] $latest]
      }
    }
  }
  puts $out ""
  puts $out "macro_pin\tscene\tearly_ps\tlate_ps"
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/[$mterm getName]"]
      if {$pin eq ""} {
        continue
      }
      foreach scene $scenes {
        foreach clock [all_clocks] {
          set times [report_pin_arrival $pin [get_name $clock] $scene]
          if {$times ne {}} {
            puts $out [format "%s\t%s\t%.1f\t%.1f" [get_full_name $pin] $scene {*}$times]
          }
        }
      }
    }
  }
  close $out
}

# cells that hold repair added, against all logic cells
proc report_hold_cells {file} {
  set hold_count 0
  set hold_area 0.0
  set logic_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [report_is_physical $master]} {
      continue
    }
    set area [report_area_um2 $master]
    set logic_area [expr {$logic_area + $area}]
    if {[string match hold* [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
    }
  }
  set out [open $file w]
  puts $out "hold_cells\t$hold_count"
  puts $out "hold_area_um2\t[format %.1f $hold_area]"
  puts $out "cell_area_um2\t[format %.1f $logic_area]"
  puts $out "hold_area_pct\t[format %.2f [expr {100.0 * $hold_area / max($logic_area, 1e-9)}]]"
  close $out
}
