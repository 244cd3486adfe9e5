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

# Flops in placement order: vertical strips of equal count, up the first,
# down the next, so that a chain of two strips starts and ends at the bottom.
proc scan_serpentine {flops strips} {
  set located {}
  foreach inst $flops {
    lappend located [list $inst {*}[scan_centre $inst]]
  }
  set located [lsort -integer -index 1 $located]
  set total [llength $located]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $total / $strips}]
    set last [expr {($strip + 1) * $total / $strips - 1}]
    set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
    foreach entry [lsort -integer $direction -index 2 [lrange $located $first $last]] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

# chains of equal length, cut from one ordered list
proc scan_cut {order chain_count} {
  set total [llength $order]
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend chains [lrange $order [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
  }
  return $chains
}

# the clock port behind a flop, through clock gates and buffers
proc scan_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        foreach pin {CLK A} {
          set input [$driver findITerm $pin]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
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

# A chain that passes from one clock to another gets a lockup latch, open
# while the clock of the flop before it is low, so the next flop on the later
# tree takes the value of the cycle before. The latch stands beside the flop
# after it: from its opening to that flop's edge lies half a cycle, where its
# input has the whole cycle from the flop before, so the long wire between
# two chain ends belongs on the input side.
proc scan_lockup {after before previous chain} {
  set block [ord::get_db_block]
  set tag [lindex [regexp -inline {_ASAP7_75t_(R|L|SL)$} [[$after getMaster] getName]] 1]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_$tag] "scan_lockup_$chain"]
  set box [$before getBBox]
  $latch setLocation [$box xMin] [$box yMin]
  $latch setPlacementStatus PLACED
  [$latch findITerm CLK] connect [[$after findITerm CLK] getNet]
  [$latch findITerm D] connect $previous
  set net [odb::dbNet_create $block "scan_lockup_$chain.q"]
  [$latch findITerm Q] connect $net
  return $net
}

proc scan_stitch {chains in_port out_port first_chain chain_file} {
  set block [ord::get_db_block]
  set out [open $chain_file w]
  puts $out "chain\tposition\tinstance"
  set chain $first_chain
  foreach flops $chains {
    set scan_in [$block findBTerm "$in_port\[$chain\]"]
    set scan_out [$block findBTerm "$out_port\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "$in_port\[$chain\]"]
      $scan_in connect $previous
    }
    set position 0
    set root ""
    set last NULL
    foreach inst $flops {
      set clock [scan_clock_root $inst]
      if {$last ne "NULL" && $clock ne $root} {
        set previous [scan_lockup $last $inst $previous $chain]
        puts $out "$chain\t$position\tscan_lockup_$chain"
        puts "scan: lockup latch in chain $chain from $root to $clock"
        incr position
      }
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName].scan_qn"]
        [$inst findITerm QN] connect $previous
      }
      puts $out "$chain\t$position\t[$inst getName]"
      set root $clock
      set last $inst
      incr position
    }
    scan_release_port $scan_out
    $scan_out connect $previous
    puts "scan: chain $chain holds $position cells"
    incr chain
  }
  close $out
}
