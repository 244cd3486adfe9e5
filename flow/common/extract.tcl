# Extraction of a routed layout in OpenROAD, from its DEF, for the timing of
# the later steps. The router's own extraction takes every resistance from
# the extraction rules, which give the vias none, and setting the kit's via
# resistances on the database's cut layers left its SPEF unchanged; its
# clock trees then read 15 to 25 ps early against the sign-off command's
# extraction, which counts the vias. Here the kit's via resistances, which
# its wire values give in kilohms a cut, are set on the cut layers first.
#
# environment: EXTRACT_LEFS (technology first), EXTRACT_DEF, EXTRACT_SPEF,
# EXTRACT_RULES, EXTRACT_VIAS (the kit's wire values), EXTRACT_THREADS

set_thread_count $::env(EXTRACT_THREADS)
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set file [open $::env(EXTRACT_VIAS)]
set text [read $file]
close $file
set count 0
foreach {line via kohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
  set layer [[ord::get_db_tech] findLayer $via]
  if {$layer eq "NULL"} {
    error "no cut layer $via in the technology"
  }
  $layer setResistance [expr {$kohms * 1000.0}]
  incr count
}
if {$count == 0} {
  error "no via resistance in $::env(EXTRACT_VIAS)"
}
puts "extract: resistance set on $count cut layers"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
