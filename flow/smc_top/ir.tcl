source [file join [file dirname [info script]] setup.tcl]

# static drop at the typical corner, where the power is judged
kit_read_liberty TT
read_liberty $::env(RAM_LIB)
read_liberty $::env(TILE_VIEW_DIR)/smc_tile_tt.lib
read_db $build/6_final.odb
kit_settings
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

# The kit gives M8 and M9 no resistance, which stops the analysis. These
# are the values of its extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# without a workload every input and register switches a fifth of the cycles
set_power_activity -input -activity 0.2
set_power_activity -global -activity 0.2
report_power > $build/reports/6_final.power

# Each net is fed at its bump pads, a 16 um square over each pad row of its
# own M9 straps.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tile_height [expr {double([[[lindex [top_macros smc_tile] 0] getMaster] getHeight]) / $dbu}]
set arm_height [expr {$probe_strip + $tile_height + $port_strip}]
set supply 0.7
set m9 [[ord::get_db_tech] findLayer M9]
foreach net_name {VDD VSS} {
  set columns {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend columns [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set volts [expr {$net_name eq "VDD" ? $supply : 0.0}]
  set sources $build/reports/6_final.$net_name.sources
  set out [open $sources w]
  foreach x [lsort -unique -real $columns] {
    foreach y [top_pad_rows $x] {
      puts $out "$x, $y, $bump_pad, $volts"
    }
  }
  close $out
  analyze_power_grid -net $net_name -vsrc $sources -voltage_file $build/reports/6_final.$net_name.voltage.csv
}
