# Links the top with the routed tile's own netlist in place of its view,
# from Liberty alone, reads each level's own parasitics (the tile's once for
# every instance) and the constraints, and returns the tile instances. Fill
# and taps have no timing, so they get empty modules of their own, written to
# the stub file, and any other cell that no library defines stops the link: a
# black box would cut every path through it. Flat timing and the top's flat
# window stage both link the engine so.
proc flat_link {libs tile_netlist top_netlist stub top_spef tile_spef sdc} {
  foreach lib $libs {
    read_liberty $lib
  }
  set physical {}
  foreach netlist [list $tile_netlist $top_netlist] {
    read_verilog $netlist
    set in [open $netlist]
    foreach {line name} [regexp -all -inline -line {^\s*((?:FILLER|TAPCELL|DECAP)\w*)\s} [read $in]] {
      lappend physical $name
    }
    close $in
  }
  set out [open $stub w]
  foreach name [lsort -unique $physical] {
    puts $out "module $name ();\nendmodule"
  }
  close $out
  read_verilog $stub
  link_design -no_black_boxes smc_top
  if {[llength [get_cells -quiet *]] == 0} {
    error "the engine did not link"
  }

  read_spef $top_spef
  set tiles [get_cells -quiet * -filter "ref_name == smc_tile"]
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_spef
  }

  # The port budgets count from the mean arrival of the built tree, which the
  # constraints find only with clock_tree_built set before they are read.
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  return $tiles
}
