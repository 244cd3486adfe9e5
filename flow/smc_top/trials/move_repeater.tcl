source [file join [file dirname [info script]] .. setup.tcl]

# Trial, outside the build, on the routed top of commit c5e099a (its 5_eco
# stage): the inverter that repeats quad_data_valid[2] halfway along its path
# to link 2's clock gates (rebuffer1043, at x = 96.8 um, 75 um short of its
# six loads) moves towards them, and its input and output nets are routed
# again. On that layout the enable of place 4 went from -2.2 ps to -8.2 ps
# with the inverter at x = 130 um and to -8.8 ps at x = 150 um, and that of
# place 2 to -10.4 and -10.8 ps, once routed and extracted. The flow does not
# use it.
set trial_instance rebuffer1043
set trial_x_um [expr {[info exists ::env(TRIAL_X_UM)] ? $::env(TRIAL_X_UM) : 130.0}]

top_open 5_eco $timing_corners 1 1

proc trial_drop_wire {net} {
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set setup_before [sta::worst_slack -max]
set inst [[ord::get_db_block] findInst $trial_instance]
if {$inst eq "NULL"} {
  error "trial: no instance $trial_instance"
}
global_route -start_incremental
lassign [$inst getLocation] x y
$inst setLocation [expr {int($trial_x_um * [[ord::get_db_tech] getDbUnitsPerMicron])}] $y
foreach iterm [$inst getITerms] {
  if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
    trial_drop_wire [$iterm getNet]
  }
}
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/reports/5_trial_move.drc -verbose 1
top_save 5_trial_move
top_extract 5_trial_move
puts [format "trial: %s to x = %.1f um, setup %.1f to %.1f ps" $trial_instance $trial_x_um $setup_before [sta::worst_slack -max]]
foreach path [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1] {
  puts [format "trial: max %.1f ps, %s to %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
