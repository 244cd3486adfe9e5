# A placed tile whose probe_valid pin has moved from the top edge to the
# bottom edge. The floorplan check must refuse it.

foreach lef $::env(MUTATE_LEFS) {
  read_lef $lef
}
read_def $::env(MUTATE_IN)

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
place_pin -pin_name probe_valid -layer M5 -location [list $middle 0] -force_to_die_boundary

write_def $::env(MUTATE_OUT)
