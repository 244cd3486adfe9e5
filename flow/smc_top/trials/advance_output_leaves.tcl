source [file join [file dirname [info script]] .. setup.tcl]

# Trial, outside the build, on the routed top of the flow of commit 63407cd
# without its region for the output registers of links 2 and 3 (its 5_eco
# stage, with flow/smc_top/place.tcl of commit 5c73eff): each clock leaf
# buffer that clocks a register into an output port that misses setup takes
# its input from one level further up the tree, so
# that its registers are clocked one buffer earlier, where every register on
# the leaf keeps 60 ps of setup at its inputs. On that layout 20 of 22 such
# leaves moved, and the top went from -22.9 ps of setup and +1.2 ps of hold
# to -34.0 and -1.9 ps once routed and extracted, since the nets above took
# several leaves each. The flow does not use it.
top_open 5_eco $timing_corners 1 1
set block [ord::get_db_block]

proc trial_drop_wire {net} {
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]

# leaves of the registers whose output port paths miss setup
set leaves {}
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0.0] {
  if {[get_property [get_property $path endpoint] is_port] != 1} {
    continue
  }
  regsub {/QN?$} [get_full_name [get_property $path startpoint]] {} register
  set clock_pin [$block findITerm $register/CLK]
  if {$clock_pin ne "NULL"} {
    dict set leaves [[$clock_pin getNet] getName] 1
  }
}

global_route -start_incremental
set moved 0
foreach leaf [dict keys $leaves] {
  set net [$block findNet $leaf]
  set input [[[$net getFirstOutput] getInst] findITerm A]
  set parent [$input getNet]
  set upper [[[$parent getFirstOutput] getInst] findITerm A]
  if {$upper eq "NULL"} {
    continue
  }
  set worst 1e9
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    foreach pin_name {D SI} {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/$pin_name"]
      if {$pin ne ""} {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $worst} {
          set worst $slack
        }
      }
    }
  }
  if {$worst < 60.0} {
    continue
  }
  trial_drop_wire $parent
  trial_drop_wire [$upper getNet]
  $input disconnect
  $input connect [$upper getNet]
  incr moved
}
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/reports/5_trial_advance.drc -verbose 1
top_save 5_trial_advance
top_extract 5_trial_advance
puts [format "trial: %d of %d leaves moved up, setup %.1f to %.1f ps, hold %.1f to %.1f ps" $moved [dict size $leaves] \
  $setup_before [sta::worst_slack -max] $hold_before [sta::worst_slack -min]]
foreach path [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1] {
  puts [format "trial: max %.1f ps, %s to %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
