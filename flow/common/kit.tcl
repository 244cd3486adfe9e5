set kit_dir $::env(PLATFORM_DIR)
set kit_script_dir [file dirname [file normalize [info script]]]
set kit_flavours $::env(CELL_FLAVOURS)
set kit_dont_use $::env(DONT_USE_CELLS)

proc kit_flavour_tag {flavour} {
  dict get {RVT R LVT L SLVT SL} $flavour
}

# the kit's release of each library group, as the sign-off command reads them
set kit_releases {INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz SEQ 220123.lib}

proc kit_liberty_files {corner} {
  set files {}
  foreach flavour $::kit_flavours {
    dict for {group release} $::kit_releases {
      set file $::kit_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release
      if {![file exists $file]} {
        error "no $group $flavour library at corner $corner"
      }
      lappend files $file
    }
  }
  return $files
}

proc kit_read_lef {} {
  read_lef $::kit_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour $::kit_flavours {
    read_lef $::kit_dir/lef/asap7sc7p5t_28_[kit_flavour_tag $flavour]_1x_220121a.lef
  }
}

proc kit_read_liberty {corner} {
  foreach file [kit_liberty_files $corner] {
    read_liberty $file
  }
}

# wire values of the kit, and the cells that no step may add
proc kit_settings {} {
  source $::kit_dir/setRC.tcl
  set_dont_use $::kit_dont_use
}

# the technology and cell LEFs of the flavours in use
proc kit_lefs {} {
  set lefs [list $::kit_dir/lef/asap7_tech_1x_201209.lef]
  foreach flavour $::kit_flavours {
    lappend lefs $::kit_dir/lef/asap7sc7p5t_28_[kit_flavour_tag $flavour]_1x_220121a.lef
  }
  return $lefs
}

# Extraction of a saved DEF in OpenROAD (flow/common/extract.tcl says why)
# into a SPEF, with the log beside the flow's other logs.
proc kit_extract {def spef lefs log} {
  set ::env(EXTRACT_LEFS) $lefs
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  set ::env(EXTRACT_RULES) $::kit_dir/rcx_patterns.rules
  set ::env(EXTRACT_VIAS) $::kit_dir/setRC.tcl
  set ::env(EXTRACT_THREADS) $::env(FLOW_THREADS)
  file delete $spef
  exec openroad -no_splash -exit -log $log $::kit_script_dir/extract.tcl > /dev/null 2>@1
  if {![file exists $spef]} {
    error "no parasitics written from $def"
  }
}

proc kit_tracks {} {
  source $::kit_dir/openRoad/make_tracks.tcl
}

# the well tap of the first flavour, every 25 um along each row, and rows
# kept the halo away from macros
proc kit_taps {{halo -1}} {
  set tap TAPCELL_ASAP7_75t_[kit_flavour_tag [lindex $::kit_flavours 0]]
  tapcell -distance 25 -tapcell_master $tap -endcap_master $tap -halo_width_x $halo -halo_width_y $halo
}
