set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common/kit.tcl
source $flow_dir/common/pins.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/report.tcl

set design smc_tile
set build $::env(BLOCK_BUILD)
set sdc $::env(BLOCK_SDC)
set_thread_count $::env(FLOW_THREADS)

# floorplan
set tile_width 80.0
set utilization 0.68
set core_margin_x 0.54
set core_margin_y 1.08
set scan_chains 8

# routing inside the tile stops at M6, the top's M7 passes over it
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer_vertical M5
set pin_layer_horizontal M4

# clock tree and repair, held at the slow and the fast corner together
set repair_corners {SS FF}
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_skew_limit 40
set hold_margin 12

# Several corners in one session, for repair that must hold at each. Views
# are still written one corner a session, since a loaded slow corner leaks
# its clock-to-output into the fast view.
proc tile_read_corners {corners} {
  if {[llength $corners] == 1} {
    kit_read_liberty $corners
    return
  }
  define_corners {*}[lmap corner $corners { string tolower $corner }]
  foreach corner $corners {
    foreach file [kit_liberty_files $corner] {
      read_liberty -corner [string tolower $corner] $file
    }
  }
}

# Once the tree stands, the constraints count port budgets from its mean
# arrival, which they find only with clock_tree_built set before reading.
#
# A routed stage reads its extraction before the constraints, as the sign-off
# command does, so that the register that the port budgets count from is
# found on extracted wires rather than on none.
proc tile_open {stage {tree_built 0} {corners SS} {extracted 0}} {
  tile_read_corners $corners
  read_db $::build/$stage.odb
  if {$extracted} {
    tile_read_spef $stage
  }
  set ::clock_tree_built $tree_built
  read_sdc $::sdc
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  # loads that the constraints set reach the timer only with the SPEF read again
  if {$extracted} {
    tile_read_spef $stage
  }
  kit_settings
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc tile_save {stage} {
  write_db $::build/$stage.odb
  write_def $::build/$stage.def
  write_verilog $::build/$stage.v
}

# Fill cells of every flavour, since a gap takes the implant of its
# neighbours. They carry only the rails, so they can go in after routing,
# where decaps with metal of their own could break spacing to the wires.
proc tile_fillers {} {
  set fillers {}
  foreach flavour $::kit_flavours {
    set tag [kit_flavour_tag $flavour]
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
  }
  return $fillers
}

# Routed wires are extracted once, since the kit has one set of rules, and
# the file is read for every corner of the session. Extraction runs in
# OpenROAD on the saved DEF (flow/common/extract.tcl says why), so the
# database is saved first.
proc tile_extract {stage} {
  kit_extract $::build/$stage.def $::build/$stage.spef [kit_lefs] $::build/logs/${stage}_extract.log
  tile_read_spef $stage
}

proc tile_read_spef {stage} {
  set corners [sta::corners]
  if {[llength $corners] > 1} {
    foreach corner $corners {
      read_spef -corner [$corner name] $::build/$stage.spef
    }
  } else {
    read_spef $::build/$stage.spef
  }
}

# setup and hold by corner, and the shares that the requirements bound
proc tile_corner_report {stage} {
  set out [open $::build/reports/$stage.corners w]
  foreach corner [sta::corners] {
    set name [$corner name]
    puts $out "setup_wns_ps\t$name\t[format %.1f [worst_slack -max -corner $name]]"
    puts $out "hold_wns_ps\t$name\t[format %.1f [worst_slack -min -corner $name]]"
  }
  set cell_area 0.0
  set hold_area 0.0
  set cells 0
  set low_vt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[report_is_physical $master]} {
      continue
    }
    set area [report_area_um2 $master]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
    }
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr low_vt
    }
  }
  puts $out "hold_buffer_area_pct\t[format %.2f [expr {100.0 * $hold_area / $cell_area}]]"
  puts $out "slvt_cells_pct\t[format %.2f [expr {100.0 * $low_vt / $cells}]]"
  close $out
  set in [open $::build/reports/$stage.corners]
  puts [read $in]
  close $in
}
