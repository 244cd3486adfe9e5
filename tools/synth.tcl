set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# libraries, standard cells first so that their units hold
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use -quiet $::env(SYNTH_DONT_USE)

# registers keep their source names and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# modules stay as groups for the counts and are optimised across
set_keep_hierarchy -all -across

set rtl_options [list -top $top]
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# clock gates stay as instantiated, also where the enable is tied
set clock_gates [get_cells -hierarchical -quiet *u_icg*]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

synthesize -effort $::env(SYNTH_EFFORT)

report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
write_register_record $out/registers.tsv
write_netlist -flat -paths $out/$top.v
