add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and a mesh on M5 to M7 for the cells, then M8 and M9 under the bump
# array. M9 straps run along the bump columns, VSS under the even ones and
# VDD under the odd ones. M8 carries no signals, so its straps alternate
# every 5 um, kept under the width at which vias onto them need two cuts.
# M5 straps stand every 2.7 um, M6 and M7 straps every 5.4 um. With the
# tiles drawing 7.9 mW each, that took the drop of the dense data path
# from 9.5% to 1.75% of the supply at a fifth of the cycles switching.
# Strap offsets count from the core to the strap's centre line.
set bump_offset [expr {$bump_pitch / 2 - $core_margin}]
set m8_width 1.6
set m8_pitch 10.0
set m9_width 1.6
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.216 -pitch 2.7 -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.224 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 0.224 -pitch 5.4 -offset 5.4
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -pitch $m8_pitch -offset [expr {fmod($bump_offset, $m8_pitch)}]
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$bump_pitch - $m9_width}] \
  -pitch [expr {2 * $bump_pitch}] -offset $bump_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# the tiles' M6 supply pins meet the M7 straps that cross them
define_pdn_grid -name tiles -macro -cells smc_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# the banks' M4 rails meet the M5 straps that cross them
define_pdn_grid -name banks -macro -cells fakeram7_64x256 -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# pdngen ends each M9 strap at the last M8 crossing of its own net, which
# leaves part of the bump pads over no metal. Each strap is drawn on over
# every pad of its column that fits inside the core.
set m9 [$tech findLayer M9]
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend straps [list $swire [$box xMin] [$box xMax]]
      }
    }
  }
  foreach strap [lsort -unique -index 1 $straps] {
    lassign $strap swire x_min x_max
    set rows [top_pad_rows [expr {($x_min + $x_max) / 2.0 / $dbu}]]
    set low [expr {round(([lindex $rows 0] - $bump_pad / 2) * $dbu)}]
    set high [expr {round(([lindex $rows end] + $bump_pad / 2) * $dbu)}]
    odb::dbSBox_create $swire $m9 $x_min $low $x_max $high STRIPE
  }
}
