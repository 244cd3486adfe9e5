set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common/kit.tcl

set design $::env(HANDOFF_DESIGN)
set role $::env(HANDOFF_ROLE)
set source $::env(HANDOFF_SOURCE)
set_thread_count $::env(FLOW_THREADS)

# both ends of the kit's range in one session, as the flow's final report reads them
set corners {SS FF}
define_corners {*}$corners
foreach corner $corners {
  set tag [string tolower $corner]
  foreach file [concat [kit_liberty_files $corner] [string map [list % $tag] $::env(HANDOFF_LIBS)]] {
    read_liberty -corner $corner $file
  }
}

if {[file extension $source] eq ".odb"} {
  read_db $source
} else {
  kit_read_lef
  foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
  }
  read_verilog $source
  link_design $design
}
kit_settings

foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}

# The committed constraints count port budgets from the registers' mean
# clock arrival, which they find on the routed wires only with the tree
# marked as built. A hand-off file is read as it stands: its propagated
# clocks and reference pins are its own.
puts "handoff: reading $::env(HANDOFF_SDC)"
if {$role eq "committed"} {
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(HANDOFF_SDC)
}
puts "handoff: constraints read"

set out [open $::env(HANDOFF_SLACK) w]
foreach corner $corners {
  puts $out "setup_ps\t$corner\t[format %.2f [worst_slack -max -corner $corner]]"
  puts $out "hold_ps\t$corner\t[format %.2f [worst_slack -min -corner $corner]]"
}
close $out

# The writer names the slow corner's library for each driving cell, which
# a session of another corner would not find, so the name is dropped and
# the cell is found in whatever library is read.
if {$role eq "committed" && $::env(HANDOFF_SDC_OUT) ne ""} {
  write_sdc -no_timestamp $::env(HANDOFF_SDC_OUT)
  set file [open $::env(HANDOFF_SDC_OUT)]
  set text [read $file]
  close $file
  regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
  set file [open $::env(HANDOFF_SDC_OUT) w]
  puts -nonewline $file $text
  close $file
}
