source [file join [file dirname [info script]] setup.tcl]

# one corner a session, or the fast view takes the slow clock-to-output
set corner $::env(FLOW_CORNER)
set stage $::env(VIEW_STAGE)
set views $build/views
file mkdir $views

kit_read_liberty $corner
read_db $build/$stage.odb
kit_settings

# The top drives the tile's ports through its own cells, so a driving cell in
# the views would count that drive twice. The constraints name one in a file
# that they source, so the command is made to do nothing while they are read.
rename set_driving_cell constraints_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
read_sdc $sdc
rename set_driving_cell {}
rename constraints_set_driving_cell set_driving_cell
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

estimate_parasitics -placement
write_timing_model -library_name ${design}_[string tolower $corner] -cell_name $design \
  $views/${design}_[string tolower $corner].lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
