source [file join [file dirname [info script]] setup.tcl]

top_open 5_window $timing_corners 1 1

# Every gap in the rows is filled and the taps kept. Wide gaps take
# decoupling cells, which keeps the count of fill cells on this sparse L
# to a tenth of what the two filler sizes alone would need.
set fillers {}
set tag [kit_flavour_tag [lindex $kit_flavours 0]]
foreach size {10 6 4 2 1} {
  lappend fillers DECAPx${size}_ASAP7_75t_$tag
}
foreach flavour $kit_flavours {
  set tag [kit_flavour_tag $flavour]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement

top_save 6_final
top_extract 6_final
report_clock_skew > $build/reports/6_final.skew
report_clock_skew -hold >> $build/reports/6_final.skew
report_clock_skew -include_internal_latency >> $build/reports/6_final.skew
report_clock_arrivals $build/reports/6_final.arrivals
report_hold_cells $build/reports/6_final.hold
report_stage 6_final
