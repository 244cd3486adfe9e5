# A top in which every buffer counts as one that hold repair added. Its
# hold buffers then take far more than 7% of the cell area, which the cell
# mix check must refuse.

foreach lef $::env(MUTATE_LEFS) {
  read_lef $lef
}
read_def $::env(MUTATE_IN)

set index 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]] && ![string match hold* [$inst getName]]} {
    $inst rename hold_case_[incr index]
  }
}
puts "$index buffers renamed"

write_def $::env(MUTATE_OUT)
