# runs the synthesis script named in argv with its inner stages kept for the
# equivalence checker; the stages do not change the netlist
rename synthesize synthesize_flow
proc synthesize {args} {
  synthesize_flow {*}$args -stages $::env(EQUIV_STAGES)
}
source [lindex $argv 0]
