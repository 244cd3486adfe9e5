set scan_flop_pattern {^DFFHQNx1_ASAP7_75t_(R|L|SL)$}

proc scan_is_excluded {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Each plain flop is replaced by the scan flop of the same flavour. The kit's
# scan flop has extra pins, so the instance is made anew under its old name.
proc scan_swap_flops {scan_enable excluded} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp $::scan_flop_pattern [$master getName] -> tag]} {
      continue
    }
    set name [$inst getName]
    if {[scan_is_excluded $name $excluded]} {
      continue
    }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$tag] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops"
  return $swapped
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFHx*_ASAP7_75t_* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Chains follow placement: the flops are cut into equal vertical strips, one a
# chain, and each chain runs up the left half of its strip and down the right
# half, so that it starts and ends at the bottom edge where the scan pins are.
proc scan_order {flops chain_count} {
  set located {}
  foreach inst $flops {
    lappend located [list $inst {*}[scan_centre $inst]]
  }
  set located [lsort -integer -index 1 $located]
  set total [llength $located]
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set strip [lrange $located $first $last]
    set half [expr {[llength $strip] / 2}]
    set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    lappend chains [lmap entry [concat $up $down] { lindex $entry 0 }]
  }
  return $chains
}

# drivers left without loads, back to the tie cell
proc scan_sweep {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    scan_sweep $input
  }
}

# The scan output ports are tied low in the netlist until the chains drive them.
proc scan_release_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  scan_sweep $net
}

proc scan_stitch {chains in_port out_port chain_file} {
  set block [ord::get_db_block]
  set out [open $chain_file w]
  puts $out "chain\tposition\tinstance"
  set chain 0
  foreach flops $chains {
    set scan_in [$block findBTerm "$in_port\[$chain\]"]
    set scan_out [$block findBTerm "$out_port\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "$in_port\[$chain\]"]
      $scan_in connect $previous
    }
    set position 0
    foreach inst $flops {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName].scan_qn"]
        [$inst findITerm QN] connect $previous
      }
      puts $out "$chain\t$position\t[$inst getName]"
      incr position
    }
    scan_release_port $scan_out
    $scan_out connect $previous
    puts "scan: chain $chain holds $position flops"
    incr chain
  }
  close $out
}
