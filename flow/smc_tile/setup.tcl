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

# Once the tree stands, the constraints count port budgets from its mean
# arrival, which they find only with clock_tree_built set before reading.
proc tile_open {stage {tree_built 0}} {
  kit_read_liberty SS
  read_db $::build/$stage.odb
  set ::clock_tree_built $tree_built
  read_sdc $::sdc
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  kit_settings
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc tile_save {stage} {
  write_db $::build/$stage.odb
  write_def $::build/$stage.def
  write_verilog $::build/$stage.v
}
