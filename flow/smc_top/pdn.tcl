add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and a fine mesh on M5 to M7 for the cells, then M8 and M9 under the
# bump array: M9 straps run along the bump columns, VDD under the even ones
# and VSS under the odd ones, and M8 crosses them twice a bump pitch. Strap
# offsets count from the core to the strap's centre line.
set bump_offset [expr {$bump_pitch / 2 - $core_margin}]
set strap_width 1.6
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.216 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.224 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 0.224 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid top -layer M8 -width $strap_width -spacing [expr {$bump_pitch / 2 - $strap_width}] \
  -pitch $bump_pitch -offset $bump_offset
add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing [expr {$bump_pitch - $strap_width}] \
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
