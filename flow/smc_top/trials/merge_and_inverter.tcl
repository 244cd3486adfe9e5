source [file join [file dirname [info script]] .. setup.tcl]

# Trial, outside the build, on the routed top of commit c5e099a (its 5_eco
# stage): an AND gate whose only load is an inverter, on the worst path to an
# end short of the target, becomes the NAND gate of its inputs (one stage
# less), placed where the AND gate stood and driving the inverter's net, where
# the estimates show a gain; the changed nets are routed again. On that
# layout the enable of link 2's place 4 clock gate went from -2.2 ps to +4.0
# ps on the estimates and to -3.4 ps once routed and extracted, since its
# 75 um input net was routed anew; the merge on slice 7's return path read
# -4.5 ps against +0.6 on the estimates and was left. The flow does not use
# it.
set mend_setup_target 1.0

top_open 5_eco $timing_corners 1 1

proc mend_drop_wire {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# NAND gates that stand for AND gates, by inputs and drive, among the
# allowed cells
set mend_nand {
  AND2x2 NAND2x1 AND2x4 NAND2x2 AND2x6 NAND2x2
  AND3x1 NAND3x1 AND3x2 NAND3x2 AND3x4 NAND3x2
}

# takes cells out with their pins' wires, and a net between them
proc mend_unmake {insts net} {
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other ne "NULL" && $other ne $net && [$other getSigType] eq "SIGNAL"} {
        mend_drop_wire $other
      }
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
  }
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}

# a placed cell on the given nets: {input net ...}, its output pin and net
proc mend_make {master name inputs output out_net location orient} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  foreach {input net} $inputs {
    [$inst findITerm $input] connect $net
  }
  [$inst findITerm $output] connect $out_net
  mend_drop_wire $out_net
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc mend_nand_pairs {target} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  # the cells of the worst path to each end short of the target, named
  # before any change, since a change ends the paths found
  set candidates {}
  set ends 0
  foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $target] {
    incr ends
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        lappend candidates [get_full_name [get_cells -of_objects $pin]]
      }
    }
  }
  set merged 0
  foreach cell_name [lsort -unique $candidates] {
    set and [$block findInst $cell_name]
    if {$and eq "NULL"} {
      continue
    }
    set master [[$and getMaster] getName]
    if {![regexp {^(AND[23]x\d+)_ASAP7_75t_(\w+)$} $master -> base flavour] || ![dict exists $::mend_nand $base]} {
      continue
    }
    set nand [$db findMaster [dict get $::mend_nand $base]_ASAP7_75t_$flavour]
    set mid [[$and findITerm Y] getNet]
    if {$nand eq "NULL" || $mid eq "NULL" || [llength [$mid getBTerms]] > 0} {
      continue
    }
    set loads [lsearch -all -inline -not [$mid getITerms] [$and findITerm Y]]
    if {[llength $loads] != 1} {
      continue
    }
    set inv [[lindex $loads 0] getInst]
    if {![string match INVx* [[$inv getMaster] getName]] || [[[lindex $loads 0] getMTerm] getName] ne "A"} {
      continue
    }
    set out [[$inv findITerm Y] getNet]
    if {$out eq "NULL"} {
      continue
    }
    set inv_master [$inv getMaster]
    set inv_name [$inv getName]
    set and_master [$and getMaster]
    set and_name [$and getName]
    set mid_name [$mid getName]
    set before [get_property [get_pins "$inv_name/Y"] slack_max]
    set name [regsub -all {[^A-Za-z0-9_]+} "mend_nand_$cell_name" _]
    set inputs {}
    foreach mterm [$and_master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        lappend inputs [$mterm getName] [[$and findITerm [$mterm getName]] getNet]
      }
    }
    set places [list [$and getLocation] [$and getOrient] [$inv getLocation] [$inv getOrient]]
    mend_unmake [list $and $inv] $mid
    set new [mend_make $nand $name $inputs Y $out [lindex $places 0] [lindex $places 1]]
    # kept only where the worst path through the pair gains
    set after [get_property [get_pins $name/Y] slack_max]
    if {$after < $before + 0.5} {
      mend_unmake [list $new] NULL
      set mid [odb::dbNet_create $block $mid_name]
      mend_make $and_master $and_name $inputs Y $mid [lindex $places 0] [lindex $places 1]
      mend_make $inv_master $inv_name [list A $mid] Y $out [lindex $places 2] [lindex $places 3]
      puts [format "mend: %s %s and %s kept, a NAND gate %.1f ps against %.1f" [$and_master getName] $cell_name \
        [$inv_master getName] $after $before]
      continue
    }
    puts [format "mend: %s %s and %s to %s %s, %.1f to %.1f ps" [$and_master getName] $cell_name \
      [$inv_master getName] [$nand getName] $name $before $after]
    incr merged
  }
  puts "mend: $ends ends short of $target ps of setup, $merged AND gates and inverters merged"
  return $merged
}

set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
layout_trial_begin
global_route -start_incremental
set merged [mend_nand_pairs $mend_setup_target]
global_connect
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/reports/5_trial_merge.drc -verbose 1

top_save 5_trial_merge
top_extract 5_trial_merge
set setup_after [sta::worst_slack -max]
set hold_after [sta::worst_slack -min]
puts [format "mend: setup %.1f to %.1f ps, hold %.1f to %.1f ps" $setup_before $setup_after $hold_before $hold_after]
foreach side {max min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1] {
    puts [format "mend: %s %.1f ps, %s to %s" $side [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
set worse [expr {$setup_after < min($setup_before, 0.0) - 0.5 || $hold_after < min($hold_before, 0.0) - 0.5}]
if {$worse && [layout_trial_end 1]} {
  puts "mend: taken back"
  top_save 5_trial_merge
  file copy -force $build/5_eco.spef $build/5_trial_merge.spef
  file copy -force $build/reports/5_eco.drc $build/reports/5_trial_merge.drc
} else {
  layout_trial_end 0
}
report_hold_cells $build/reports/5_trial_merge.hold
report_stage 5_trial_merge
