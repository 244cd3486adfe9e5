# Wire parasitics of an unrouted top, so that the flat timing can run before
# the top is routed and extracted. A database with global routes is priced
# along them, an earlier one from its placement.
foreach lib $::env(ESTIMATE_LIBS) {
  read_liberty $lib
}
read_db $::env(ESTIMATE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set source [expr {[grt::have_routes] ? "global_routing" : "placement"}]
estimate_parasitics -$source -spef_file $::env(ESTIMATE_SPEF)
if {![file exists $::env(ESTIMATE_SPEF)] || [file size $::env(ESTIMATE_SPEF)] == 0} {
  puts "FAIL no parasitics written to $::env(ESTIMATE_SPEF)"
  exit 1
}
puts "wrote $::env(ESTIMATE_SPEF) from the $source"
