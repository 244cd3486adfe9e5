# A results file that is missing or empty fails, since its run stopped
# before it judged anything.
set title [lindex $argv 0]
set failures 0
set rows {}
foreach path [lrange $argv 1 end] {
  if {![file exists $path]} {
    lappend rows [list [file rootname [file tail $path]] "" run missing "" FAIL "no results, the run stopped early"]
    incr failures
    continue
  }
  set in [open $path]
  set lines [split [string trim [read $in]] \n]
  close $in
  if {[llength $lines] == 0 || [lindex $lines 0] eq ""} {
    lappend rows [list [file rootname [file tail $path]] "" run empty "" FAIL "the run judged nothing"]
    incr failures
    continue
  }
  foreach line $lines {
    set fields [split $line \t]
    if {[llength $fields] != 7} {
      lappend rows [list [file tail $path] "" line unread "" FAIL $line]
      incr failures
      continue
    }
    lappend rows $fields
    if {[lindex $fields 5] eq "FAIL"} {
      incr failures
    }
  }
}

puts [format "%-8s %-6s %-22s %12s %10s %-5s %s" mode corner figure value limit "" ""]
foreach row $rows {
  puts [format "%-8s %-6s %-22s %12s %10s %-5s %s" {*}$row]
}
if {$failures > 0} {
  puts "FAIL $title: $failures of [llength $rows] rows failed"
  exit 1
}
puts "PASS $title: [llength $rows] rows over [expr {$argc - 1}] runs"
exit 0
