source [file join [file dirname [info script]] setup.tcl]

# one corner a session, or the fast view takes the slow clock-to-output
set corner $::env(FLOW_CORNER)
set stage $::env(VIEW_STAGE)
set views $build/views
file mkdir $views

kit_read_liberty $corner
read_db $build/$stage.odb
kit_settings

# The view's constraints name no driving cell, since the top's own cells
# drive the ports and its timing would count a second one.
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
read_sdc $sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# routed wires extracted, placed ones estimated
if {[string index $stage 0] >= 5} {
  kit_extract $build/$stage.def $views/${design}_[string tolower $corner].spef [kit_lefs] \
    $build/logs/views_${corner}_extract.log
  read_spef $views/${design}_[string tolower $corner].spef
} else {
  estimate_parasitics -placement
}
# mean clock latency of the registers, which the top's tree allows for
set scene [[lindex [sta::scenes] 0] name]
set latency [open $views/${design}_[string tolower $corner].latency w]
puts $latency "core_clk\t[format %.1f [report_register_mean core_clk $scene]]"
close $latency

write_timing_model -library_name ${design}_[string tolower $corner] -cell_name $design \
  $views/${design}_[string tolower $corner].lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
