set netlist [lindex $argv 0]
set in [open $netlist]
set modules [dict create]
set flavours [dict create R 0 L 0 SL 0]
set flops 0
set gates 0
set cells 0
while {[gets $in line] >= 0} {
  if {![regexp {^\s+([A-Za-z0-9_]+_ASAP7_75t_(R|L|SL))\s+\\?(\S+)\s+\($} $line -> cell tag name]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    continue
  }
  incr cells
  dict incr flavours $tag
  set module [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "(top)"}]
  dict incr modules $module
  if {[regexp {^(DFF|SDF)} $cell]} {
    incr flops
  }
  if {[string match ICG* $cell]} {
    incr gates
  }
}
close $in

puts [format "%-24s %8s" module cells]
foreach module [lsort [dict keys $modules]] {
  puts [format "%-24s %8d" $module [dict get $modules $module]]
}
puts [format "%-24s %8d" total $cells]
puts [format "%-24s %8d" registers $flops]
puts [format "%-24s %8d" "clock gates" $gates]
foreach tag {R L SL} {
  set count [dict get $flavours $tag]
  puts [format "%-24s %8d %6.1f%%" "flavour $tag" $count [expr {100.0 * $count / max(1, $cells)}]]
}
