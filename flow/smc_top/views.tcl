source [file join [file dirname [info script]] setup.tcl]

# one corner a session, or the fast view takes the slow clock-to-output
set corner $::env(FLOW_CORNER)
set tag [string tolower $corner]
set stage $::env(VIEW_STAGE)
set views $build/views
file mkdir $views

foreach file [concat [kit_liberty_files $corner] [list $::env(RAM_LIB) $::env(TILE_VIEW_DIR)/smc_tile_$tag.lib]] {
  read_liberty $file
}
read_db $build/$stage.odb
kit_settings

# The final stage's extraction serves every corner, since the kit has one
# set of extraction rules. It is read ahead of the constraints, whose port
# budgets count from the registers' mean arrival on the routed wires. The
# views' constraints name no driving cell, since the chip's own cells drive
# the ports and its timing would count a second one.
read_spef $build/$stage.spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# clock arrival at each tile's clock pin, and at the tile's own registers
# from the tile's view of the same corner
set scene [[lindex [sta::scenes] 0] name]
set file [open $::env(TILE_VIEW_DIR)/smc_tile_$tag.latency]
set tile_mean [lindex [read $file] 1]
close $file
set out [open $views/${design}_$tag.tiles w]
puts $out "tile\tcorner\tearly_ps\tlate_ps\tmean_ps\ttile_registers_ps\tat_registers_ps"
foreach tile [top_macros smc_tile] {
  set pin [get_pins "[$tile getName]/core_clk"]
  lassign [report_pin_arrival $pin core_clk $scene] early late
  set mean [expr {($early + $late) / 2}]
  puts $out [format "%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" [get_full_name [$pin instance]] $corner \
    $early $late $mean $tile_mean [expr {$mean + $tile_mean}]]
}
puts $out [format "top registers\t%s\t\t\t%.1f\t\t" $corner [report_register_mean core_clk $scene]]
close $out

write_timing_model -library_name ${design}_$tag -cell_name $design $views/${design}_$tag.lib

# The abstract's obstructions cover the die's bounding box on every layer,
# which would close the notch to the block that the chip places there, so
# they are cut back to the outline. Supply pins keep their M9 straps alone,
# where the chip's bumps land, and leave out the grid below and its vias.
set supply_layer M9

proc views_outline_rects {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set points [[[ord::get_db_block] getDieAreaPolygon] getPoints]
  set edges {}
  foreach from $points to [concat [lrange $points 1 end] [lrange $points 0 0]] {
    lassign $from x0 y0
    lassign $to x1 y1
    if {$x0 == $x1} {
      lappend edges [list $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
    }
  }
  set levels [lsort -integer -unique [lmap point $points { lindex $point 1 }]]
  set rects {}
  foreach low [lrange $levels 0 end-1] high [lrange $levels 1 end] {
    set middle [expr {($low + $high) / 2.0}]
    set crossings [lsort -integer [lmap edge $edges {
      lassign $edge x bottom top
      if {$bottom < $middle && $middle < $top} { set x } else { continue }
    }]]
    foreach {left right} $crossings {
      lappend rects [lmap value [list $left $low $right $high] { expr {double($value) / $dbu} }]
    }
  }
  return $rects
}

proc views_rewrite_lef {lef supply_layer} {
  set box [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
  set outline [views_outline_rects]

  set file [open $lef]
  set lines [split [read $file] \n]
  close $file
  set kept {}
  set section ""
  set supply 0
  set layer ""
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {$section eq "" && [regexp {^VIA (\S+)} $line -> via]} {
      set section via
      continue
    }
    if {$section eq "via"} {
      if {$line eq "END $via"} {
        set section ""
      }
      continue
    }
    switch -glob -- [lindex $words 0] {
      PIN {
        set section pin
        set supply 0
        set pin_lines [list $line]
        continue
      }
      OBS {
        set section obs
      }
    }
    if {$section eq "pin"} {
      if {[lrange $words 0 1] in {{USE POWER} {USE GROUND}}} {
        set supply 1
      }
      if {[lindex $words 0] eq "LAYER"} {
        set layer [lindex $words 1]
      }
      if {!$supply || [lindex $words 0] ni {VIA LAYER RECT POLYGON}
          || ([lindex $words 0] ne "VIA" && $layer eq $supply_layer)} {
        lappend pin_lines $line
      }
      if {[lindex $words 0] eq "END" && [llength $words] == 2} {
        lappend kept {*}$pin_lines
        set section ""
        set layer ""
      }
      continue
    }
    if {$section eq "obs" && [lindex $words 0] eq "RECT"} {
      set rect [lrange $words 1 4]
      if {[tcl::mathop::+ {*}[lmap a $rect b $die { expr {abs($a - $b)} }]] < 0.001} {
        set indent [string range $line 0 [expr {[string first RECT $line] - 1}]]
        foreach piece $outline {
          lappend kept "${indent}RECT  [join [lmap value $piece { format %g $value }]] ;"
        }
        continue
      }
    }
    if {$section eq "obs" && [lindex $words 0] eq "END"} {
      set section ""
    }
    if {$line eq "" && [lindex $kept end] eq ""} {
      continue
    }
    lappend kept $line
  }
  set file [open $lef w]
  puts -nonewline $file [join $kept \n]
  close $file
}

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  views_rewrite_lef $views/$design.lef $supply_layer
}
