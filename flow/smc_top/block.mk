# implementation of the top, with the placed tile as a hardened block
.PHONY: top top-synth top-floorplan top-place top-check
top: top-place top-check

top-synth: $(TOP)/synth/smc_top.v
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb $(TOP)/3_place.png

# the tile's sources are read for its ports alone, its timing comes from its view
$(TOP)/synth/smc_top.v: $(TOP_RTL) $(TILE_RTL) $(TOP_SDC_FILES) $(TILE)/views/smc_tile_ss.lib tools/synth.tcl
	$(call synthesize,smc_top,$(TILE_RTL) $(TOP_RTL),$(TOP_SDC),$(call liberty,SS) $(RAM_LIB) $(abspath $(TILE)/views/smc_tile_ss.lib),$(DONT_USE_CELLS) $(DONT_USE_smc_top),smc_tile)
	tclsh scripts/cell_counts.tcl $@ > $(TOP)/synth/counts.rpt
	cat $(TOP)/synth/counts.rpt

$(TOP)/2_floorplan.odb $(TOP)/2_floorplan.def &: $(TOP)/synth/smc_top.v $(TILE_VIEWS) $(TOP_SDC_FILES) $(TOP_FLOW) flow/smc_top/floorplan.tcl flow/smc_top/pins.tcl flow/smc_top/pdn.tcl
	$(call layout,smc_top,floorplan,2_floorplan,$(TOP_SDC))

$(TOP)/3_place.odb $(TOP)/3_place.def $(TOP)/scan_chains.tsv &: $(TOP)/2_floorplan.odb $(TOP_FLOW) flow/smc_top/place.tcl
	$(call layout,smc_top,place,3_place,$(TOP_SDC))

$(TOP)/3_place.png: $(TOP)/3_place.def flow/common/picture.tcl
	$(call picture,$(call cell_lefs) $(RAM_LEF) $(TILE)/views/smc_tile.lef)

top-check: $(TOP)/3_place.def
	$(call floorplan_check,smc_top,$(TOP)/3_place.def,$(call cell_lefs) $(RAM_LEF) $(TILE)/views/smc_tile.lef,$(TOP)/scan_chains.tsv)
