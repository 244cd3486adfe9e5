source [file join [file dirname [info script]] setup.tcl]

tile_open 5_eco 1 $repair_corners 1

# every gap in the rows filled, taps kept
filler_placement [tile_fillers]
global_connect
check_placement

tile_save 6_final
tile_extract 6_final
report_clock_skew > $build/reports/6_final.skew
report_stage 6_final
tile_corner_report 6_final
