# implementation of the top, with the routed tile as a hardened block
.PHONY: top top-synth top-floorplan top-place top-check top-cts
top: top-place top-check

top-synth: $(TOP)/synth/smc_top.v
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb $(TOP)/3_place.png
top-cts: $(TOP)/4_cts.odb

TOP_STAGE_FLOW := $(TOP_FLOW) flow/smc_top/report.tcl

# the tile's sources are read for its ports alone, its timing comes from its view
$(TOP)/synth/smc_top.v: $(TOP_RTL) $(TILE_RTL) $(TOP_SDC_FILES) $(TILE)/views/smc_tile_ss.lib tools/synth.tcl
	$(call synthesize,smc_top,$(TILE_RTL) $(TOP_RTL),$(TOP_SDC),$(call liberty,SS) $(RAM_LIB) $(abspath $(TILE)/views/smc_tile_ss.lib),$(DONT_USE_CELLS) $(DONT_USE_smc_top),smc_tile)
	tclsh scripts/cell_counts.tcl $@ > $(TOP)/synth/counts.rpt
	cat $(TOP)/synth/counts.rpt

$(TOP)/2_floorplan.odb $(TOP)/2_floorplan.def &: $(TOP)/synth/smc_top.v $(TILE_VIEWS) $(TOP_SDC_FILES) $(TOP_STAGE_FLOW) flow/smc_top/floorplan.tcl flow/smc_top/pins.tcl flow/smc_top/pdn.tcl
	$(call layout,smc_top,floorplan,2_floorplan,$(TOP_SDC))

$(TOP)/3_place.odb $(TOP)/3_place.def $(TOP)/scan_chains.tsv &: $(TOP)/2_floorplan.odb $(TOP_STAGE_FLOW) flow/smc_top/place.tcl
	$(call layout,smc_top,place,3_place,$(TOP_SDC))

$(TOP)/4_cts.odb $(TOP)/4_cts.def &: $(TOP)/3_place.odb $(TILE_VIEWS) $(TOP_STAGE_FLOW) flow/smc_top/clock.tcl flow/smc_top/cts.tcl
	$(call layout,smc_top,cts,4_cts,$(TOP_SDC))

$(TOP)/3_place.png: $(TOP)/3_place.def flow/common/picture.tcl
	$(call picture,$(call cell_lefs) $(RAM_LEF) $(TILE)/views/smc_tile.lef)

top-check: $(TOP)/3_place.def
	$(call floorplan_check,smc_top,$(TOP)/3_place.def,$(call cell_lefs) $(RAM_LEF) $(TILE)/views/smc_tile.lef,$(TOP)/scan_chains.tsv)
