# implementation of the tile
.PHONY: tile tile-synth tile-floorplan tile-place tile-views tile-check tile-check-selftest tile-cts tile-grt
tile: tile-place tile-views tile-check

tile-synth: $(TILE)/synth/smc_tile.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-place: $(TILE)/3_place.odb $(TILE)/3_place.png
tile-views: $(TILE_VIEWS)
tile-cts: $(TILE)/4_cts.odb
tile-grt: $(TILE)/5_grt.odb

$(TILE)/synth/smc_tile.v: $(TILE_RTL) $(TILE_SDC_FILES) tools/synth.tcl
	$(call synthesize,smc_tile,$(TILE_RTL),$(TILE_SDC),$(call liberty,SS),$(DONT_USE_CELLS) $(DONT_USE_smc_tile),)
	tclsh scripts/cell_counts.tcl $@ > $(TILE)/synth/counts.rpt
	cat $(TILE)/synth/counts.rpt

$(TILE)/2_floorplan.odb $(TILE)/2_floorplan.def &: $(TILE)/synth/smc_tile.v $(TILE_SDC_FILES) $(TILE_FLOW) flow/smc_tile/floorplan.tcl flow/smc_tile/pdn.tcl
	$(call layout,smc_tile,floorplan,2_floorplan,$(TILE_SDC))

$(TILE)/3_place.odb $(TILE)/3_place.def $(TILE)/scan_chains.tsv &: $(TILE)/2_floorplan.odb $(TILE_FLOW) flow/smc_tile/place.tcl
	$(call layout,smc_tile,place,3_place,$(TILE_SDC))

$(TILE)/4_cts.odb $(TILE)/4_cts.def &: $(TILE)/3_place.odb $(TILE_FLOW) flow/smc_tile/cts.tcl
	$(call layout,smc_tile,cts,4_cts,$(TILE_SDC))

$(TILE)/5_grt.odb $(TILE)/5_grt.def &: $(TILE)/4_cts.odb $(TILE_FLOW) flow/smc_tile/route.tcl
	$(call layout,smc_tile,route,5_grt,$(TILE_SDC))

$(TILE)/3_place.png: $(TILE)/3_place.def flow/common/picture.tcl
	$(call picture,$(call cell_lefs))

$(TILE)/views/smc_tile.lef $(TILE)/views/smc_tile_ss.lib &: $(TILE)/$(TILE_VIEW_STAGE).odb $(TILE_SDC_FILES) flow/smc_tile/views.tcl
	$(call layout_view,smc_tile,views,SS,$(TILE_VIEW_SDC),$(TILE_VIEW_STAGE))

$(TILE)/views/smc_tile_ff.lib: $(TILE)/$(TILE_VIEW_STAGE).odb $(TILE_SDC_FILES) flow/smc_tile/views.tcl
	$(call layout_view,smc_tile,views,FF,$(TILE_VIEW_SDC),$(TILE_VIEW_STAGE))

$(TILE)/views/smc_tile_tt.lib: $(TILE)/$(TILE_VIEW_STAGE).odb $(TILE_SDC_FILES) flow/smc_tile/views.tcl
	$(call layout_view,smc_tile,views,TT,$(TILE_VIEW_SDC),$(TILE_VIEW_STAGE))

tile-check: $(TILE)/3_place.def
	$(call floorplan_check,smc_tile,$(TILE)/3_place.def,$(call cell_lefs),$(TILE)/scan_chains.tsv)

# the check must refuse a placed tile with one probe pin moved to the bottom edge
tile-check-selftest: $(TILE)/3_place.def
	$(call mutate,tests/cases/tile_pin_wrong_side.tcl,$(TILE)/3_place.def,$(TILE)/selftest/pin_wrong_side.def,$(call cell_lefs))
	! $(call floorplan_check,smc_tile,$(TILE)/selftest/pin_wrong_side.def,$(call cell_lefs),$(TILE)/scan_chains.tsv)
