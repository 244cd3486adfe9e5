set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common/kit.tcl
source $flow_dir/common/pins.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/report.tcl
source $flow_dir/smc_top/report.tcl

# options of the installed router beyond OpenROAD's own, kept with the tools
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
} else {
  proc layout_options {step} {
    return {}
  }
  proc layout_estimate_rules {rules} {}
  proc layout_repair_pricing {area_per_period} {}
  proc layout_trial_begin {} {}
  proc layout_trial_end {undo} {
    return 0
  }
}

set design smc_top
set build $::env(BLOCK_BUILD)
set sdc $::env(BLOCK_SDC)
set_thread_count $::env(FLOW_THREADS)

# the L: a left arm of full height and a bottom arm of full width, with the
# home cluster's directory array in the notch at the top right
set die_width 900.0
set die_height 400.0
set arm_width 216.0
set core_margin 2.16

# tile row under the horizontal notch edge, home side up
set port_strip 8.64
set probe_strip 60.48
set corner_gap 8.0
set tile_channel 4.0
set macro_halo 2.0

# Banks stand in two columns of four near the inner corner, a bump cell apart
# across and two thirds of one apart up the arm. The left column is mirrored
# so that both face the data path between them.
set bank_columns {60.0 140.0}
set bank_rows {12.0 92.0 172.0 252.0}

# bumps at 50 um, one rail a column
set bump_pitch 50.0
set bump_pad 16.0

set scan_chains 8
set first_scan_chain 64
set scan_excluded {u_core_reset.* u_axi_reset.* u_tap.* u_bist_ctrl.u_tap_sync.stage1*}

set signal_layers M2-M7
set clock_layers M4-M7

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_skew 40
set delay_buffer BUFx2_ASAP7_75t_L
set bank_lead 60
set hold_margin 5

# Repair on extracted wires keeps some slack in hand for the second round's
# routes. Since the flow's extraction counts the vias, its hold agrees with
# the sign-off command's to 0.1 ps, so port paths into a tile are padded to
# the margin of every other path plus the 4 to 6 ps by which hold inside a
# block reads worse in flat timing than at its pins.
set routed_setup_margin 10
set routed_hold_margin 18

# Flat timing of both levels reads the port budgets from a register in a
# tile (eco.tcl says why), which on the layout of commit e3debb8 cost output
# paths up to 61 ps of setup and input paths into the tiles 7.7 ps of hold.
# Registers before output ports with less than the output margin take the
# faster flavour, and tile inputs short of the hold target are widened as
# long as setup keeps its floor.
set flat_output_margin 70
# Ends that the extracted wires put under this much hold at the start of a
# routed round get a delay buffer there, ahead of the repairs on estimates.
set missed_hold_target 4
# A tile input that the round leaves short of this setup gives up hold down
# to the floor, which covers flat timing's reading of tile-input hold (1.9 to
# 2.0 ps under the top's on the first routed layout of the return registers'
# new gates) with 1 ps to spare.
set tile_input_setup_target 2
set tile_input_hold_floor 3
set flat_hold_target 12
set flat_setup_floor 4

# The top's core has about ten times its cell area free, so cell area counts
# for little against the period. At the router's default price, the setup
# repair after the tree on the first layout of the AXI4-Lite hold mend took
# back its buffering steps at -104 ps, as gaining less than the area they
# cost, and left the tree at -88 ps.
set area_per_period 20

# setup and hold are repaired at both ends of the kit's range once the tree stands
set timing_corners {SS FF}

# The bank macro has one view, which serves every corner. Once the tree
# stands, the constraints count port budgets from its mean arrival, which
# they find only with clock_tree_built set before reading. Wire estimates
# follow the kit's extraction rules: without them the global routes read
# clock trunks about half again as heavy as the tree builder had taken
# them, which added 100 ps of latency and 70 ps of skew after the tree.
#
# A routed stage reads its extraction before the constraints, as the sign-off
# command does, so that the register that the port budgets count from is
# found on extracted wires. Found on estimated wires, it gave input port
# paths 10 ps more than sign-off on the layout of commit fdebe09.
proc top_open {stage {corners SS} {tree_built 0} {extracted 0}} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set files [kit_liberty_files $corner]
    lappend files $::env(RAM_LIB) $::env(TILE_VIEW_DIR)/smc_tile_[string tolower $corner].lib
    foreach file $files {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
  }
  read_db $::build/$stage.odb
  kit_settings
  layout_estimate_rules $::kit_dir/rcx_patterns.rules
  layout_repair_pricing $::area_per_period
  set_routing_layers -signal $::signal_layers -clock $::clock_layers

  if {$extracted} {
    top_read_spef $stage
  } elseif {$tree_built} {
    estimate_parasitics -placement
  }
  set ::clock_tree_built $tree_built
  read_sdc $::sdc
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }

  # loads that the constraints set reach the timer only with the SPEF read again
  if {$extracted} {
    top_read_spef $stage
  }
}

proc top_save {stage} {
  write_db $::build/$stage.odb
  write_def $::build/$stage.def
  write_verilog $::build/$stage.v
}

# Routed wires are extracted once, since the kit has one set of rules, and
# read for every corner. Extraction runs in OpenROAD on the saved DEF
# (flow/common/extract.tcl says why), so the database is saved first.
proc top_extract {stage} {
  kit_extract $::build/$stage.def $::build/$stage.spef [concat [kit_lefs] [list $::env(RAM_LEF) $::env(TILE_VIEW_DIR)/smc_tile.lef]] \
    $::build/logs/${stage}_extract.log
  top_read_spef $stage
}

proc top_read_spef {stage} {
  foreach corner $::timing_corners {
    read_spef -corner $corner $::build/$stage.spef
  }
}

# centres in um of the bump pads that fit inside the core over a column at x
proc top_pad_rows {x} {
  set top [expr {($x < $::arm_width ? $::die_height : $::arm_height) - $::core_margin}]
  set rows {}
  for {set y [expr {$::bump_pitch / 2}]} {$y + $::bump_pad / 2 <= $top} {set y [expr {$y + $::bump_pitch}]} {
    lappend rows $y
  }
  return $rows
}

# macros by their master, in the order of the index in their name
proc top_macros {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      regexp {\[(\d+)\\?\]} [$inst getName] -> index
      lappend found [list $index $inst]
    }
  }
  lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}

proc top_gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

# least common multiple of the track steps of the vertical layers, in database units
proc top_vertical_track_step {} {
  set step 1
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "VERTICAL"} {
      continue
    }
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {$grid eq "NULL" || [$layer getRoutingLevel] > [layer_level_of [lindex [split $::signal_layers -] 1]]} {
      continue
    }
    set lines [$grid getGridX]
    set pitch [expr {[lindex $lines 1] - [lindex $lines 0]}]
    set step [expr {$step * $pitch / [top_gcd $step $pitch]}]
  }
  return $step
}

proc layer_level_of {name} {
  [[ord::get_db_tech] findLayer $name] getRoutingLevel
}

# Hold repair pads a net where it leaves the driver, so that every load takes
# the pad, also a load that misses setup and has hold to spare. On the first
# routed layout of the return registers' new gates, input ports kept two or
# three pads (70 to 95 ps at SS) ahead of link buffer clock-gate enables that
# missed setup by up to 30 ps and met hold by far more, since a gate's clock
# runs ahead of its registers. A load that misses setup and keeps the margin
# of hold without the pad is moved to the pad's input, pad by pad back along a
# chain, and a pad left without loads is taken out.
proc top_bypass_hold_pads {margin} {
  set moved 0
  set removed 0
  for {set pass 0} {$pass < 10} {incr pass} {
    set moved_now 0
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {![string match hold* $name] || [$inst findITerm A] eq "NULL" || [$inst findITerm Y] eq "NULL"} {
        continue
      }
      set in_pin [get_pins -quiet "$name/A"]
      set out_pin [get_pins -quiet "$name/Y"]
      if {$in_pin eq "" || $out_pin eq ""} {
        continue
      }
      set setup [get_property $out_pin slack_max]
      if {$setup eq "INF" || $setup >= 0.0} {
        continue
      }
      set input [$inst findITerm A]
      set output [$inst findITerm Y]
      set in_net [$input getNet]
      set out_net [$output getNet]
      if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]] > 0} {
        continue
      }
      set delay [expr {min([get_property $out_pin arrival_min_rise] - [get_property $in_pin arrival_min_rise],
                           [get_property $out_pin arrival_min_fall] - [get_property $in_pin arrival_min_fall])}]
      set bypass {}
      foreach iterm [$out_net getITerms] {
        if {$iterm eq $output} {
          continue
        }
        set load [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$load eq ""} {
          continue
        }
        set load_setup [get_property $load slack_max]
        set load_hold [get_property $load slack_min]
        if {$load_setup ne "INF" && $load_setup < 0.0 && $load_hold ne "INF" && $load_hold - max($delay, 0.0) >= $margin} {
          lappend bypass $iterm
        }
      }
      if {[llength $bypass] == 0} {
        continue
      }
      foreach iterm $bypass {
        $iterm disconnect
        $iterm connect $in_net
        incr moved
        incr moved_now
      }
      if {[$in_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$in_net getWire]
      }
      if {[$out_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$out_net getWire]
      }
      if {[llength [$out_net getITerms]] == 1} {
        $input disconnect
        $output disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out_net
        incr removed
      }
    }
    if {$moved_now == 0} {
      break
    }
  }
  puts "top: $moved loads moved ahead of hold pads on paths that miss setup, $removed pads taken out"
}
