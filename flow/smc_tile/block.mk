# implementation of the tile
.PHONY: tile tile-synth tile-floorplan tile-place tile-views tile-check tile-check-selftest tile-cts tile-grt \
  tile-route tile-final tile-gds tile-spef tile-final-check tile-signoff
tile: tile-place tile-views tile-check

# layout reads the flow's constraints, the views their own
TILE_LAYOUT_SDC := $(addprefix constraints/smc_tile/,flow.sdc clocks.sdc ports.sdc)
TILE_VIEW_SDC_FILES := $(TILE_VIEW_SDC) $(addprefix constraints/smc_tile/,clocks.sdc ports.sdc)

# the top takes its views from the routed tile
TILE_VIEW_STAGE := 6_final
TILE_SPEF := $(TILE)/views/smc_tile_ss.spef $(TILE)/views/smc_tile_tt.spef $(TILE)/views/smc_tile_ff.spef

# cell layouts of each flavour, merged into the stream by KLayout
cell_gds = $(foreach tag,$(subst SLVT,SL,$(subst LVT,L,$(subst RVT,R,$(CELL_FLAVOURS)))),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
define stream
	STREAM_DEF=$(abspath $<) STREAM_GDS=$(abspath $@) STREAM_LEFS="$(abspath $(1))" STREAM_CELLS="$(abspath $(2))" \
	STREAM_LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	klayout -zz -r flow/common/stream.py > $(@:.gds=.stream.log) 2>&1 || (tail -20 $(@:.gds=.stream.log); false)
endef

tile-synth: $(TILE)/synth/smc_tile.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-place: $(TILE)/3_place.odb $(TILE)/3_place.png
tile-views: $(TILE_VIEWS) $(TILE_SPEF)
tile-spef: $(TILE_SPEF)
tile-cts: $(TILE)/4_cts.odb
tile-grt: $(TILE)/5_grt.odb
tile-route: $(TILE)/5_route.odb
tile-final: $(TILE)/6_final.odb $(TILE)/6_final.png
tile-gds: $(TILE)/6_final.gds

$(TILE)/synth/smc_tile.v: $(TILE_RTL) $(TILE_LAYOUT_SDC) tools/synth.tcl
	$(call synthesize,smc_tile,$(TILE_RTL),$(TILE_SDC),$(call liberty,SS),$(DONT_USE_CELLS) $(DONT_USE_smc_tile),)
	tclsh scripts/cell_counts.tcl $@ > $(TILE)/synth/counts.rpt
	cat $(TILE)/synth/counts.rpt

$(TILE)/2_floorplan.odb $(TILE)/2_floorplan.def &: $(TILE)/synth/smc_tile.v $(TILE_LAYOUT_SDC) $(TILE_FLOW) flow/smc_tile/floorplan.tcl flow/smc_tile/pdn.tcl
	$(call layout,smc_tile,floorplan,2_floorplan,$(TILE_SDC))

$(TILE)/3_place.odb $(TILE)/3_place.def $(TILE)/scan_chains.tsv &: $(TILE)/2_floorplan.odb $(TILE_FLOW) flow/smc_tile/place.tcl
	$(call layout,smc_tile,place,3_place,$(TILE_SDC))

$(TILE)/4_cts.odb $(TILE)/4_cts.def &: $(TILE)/3_place.odb $(TILE_FLOW) flow/smc_tile/cts.tcl
	$(call layout,smc_tile,cts,4_cts,$(TILE_SDC))

$(TILE)/5_grt.odb $(TILE)/5_grt.def &: $(TILE)/4_cts.odb $(TILE_FLOW) flow/smc_tile/route.tcl
	$(call layout,smc_tile,route,5_grt,$(TILE_SDC))

# detailed routing may take more threads while the machine is otherwise quiet
ROUTE_THREADS ?= $(THREADS)
$(TILE)/5_route.odb $(TILE)/5_route.def: export FLOW_THREADS := $(ROUTE_THREADS)
$(TILE)/5_route.odb $(TILE)/5_route.def &: $(TILE)/5_grt.odb $(TILE_FLOW) flow/smc_tile/detail.tcl
	$(call layout,smc_tile,detail,5_route,$(TILE_SDC))

# late repairs on the routed database, before the final checks and views
$(TILE)/5_eco.odb $(TILE)/5_eco.def &: $(TILE)/5_route.odb $(TILE_FLOW) flow/smc_tile/eco.tcl
	$(call layout,smc_tile,eco,5_eco,$(TILE_SDC))

$(TILE)/6_final.odb $(TILE)/6_final.def $(TILE)/6_final.v $(TILE)/6_final.spef &: $(TILE)/5_eco.odb $(TILE_FLOW) flow/smc_tile/final.tcl
	$(call layout,smc_tile,final,6_final,$(TILE_SDC))

$(TILE)/6_final.gds: $(TILE)/6_final.def flow/common/stream.py
	$(call stream,$(call cell_lefs),$(call cell_gds))

$(TILE)/3_place.png: $(TILE)/3_place.def flow/common/picture.tcl
	$(call picture,$(call cell_lefs))

$(TILE)/6_final.png: $(TILE)/6_final.def flow/common/picture.tcl
	$(call picture,$(call cell_lefs))

$(TILE)/views/smc_tile.lef $(TILE)/views/smc_tile_ss.lib $(TILE)/views/smc_tile_ss.spef $(TILE)/views/smc_tile_ss.latency &: $(TILE)/$(TILE_VIEW_STAGE).odb $(TILE_VIEW_SDC_FILES) $(TILE_FLOW) flow/smc_tile/views.tcl
	$(call layout_view,smc_tile,views,SS,$(TILE_VIEW_SDC),$(TILE_VIEW_STAGE))

$(TILE)/views/smc_tile_ff.lib $(TILE)/views/smc_tile_ff.spef $(TILE)/views/smc_tile_ff.latency &: $(TILE)/$(TILE_VIEW_STAGE).odb $(TILE_VIEW_SDC_FILES) $(TILE_FLOW) flow/smc_tile/views.tcl
	$(call layout_view,smc_tile,views,FF,$(TILE_VIEW_SDC),$(TILE_VIEW_STAGE))

$(TILE)/views/smc_tile_tt.lib $(TILE)/views/smc_tile_tt.spef $(TILE)/views/smc_tile_tt.latency &: $(TILE)/$(TILE_VIEW_STAGE).odb $(TILE_VIEW_SDC_FILES) $(TILE_FLOW) flow/smc_tile/views.tcl
	$(call layout_view,smc_tile,views,TT,$(TILE_VIEW_SDC),$(TILE_VIEW_STAGE))

tile-check: $(TILE)/3_place.def
	$(call floorplan_check,smc_tile,$(TILE)/3_place.def,$(call cell_lefs),$(TILE)/scan_chains.tsv)

# the check must refuse a placed tile with one probe pin moved to the bottom edge
tile-check-selftest: $(TILE)/3_place.def
	$(call mutate,tests/cases/tile_pin_wrong_side.tcl,$(TILE)/3_place.def,$(TILE)/selftest/pin_wrong_side.def,$(call cell_lefs))
	! $(call floorplan_check,smc_tile,$(TILE)/selftest/pin_wrong_side.def,$(call cell_lefs),$(TILE)/scan_chains.tsv)

# skew, hold buffers and SLVT share of the routed tile, at the slow and the fast corner
tile-final-check: $(TILE)/6_final.def $(TILE)/6_final.spef
	$(foreach corner,SS FF,CHECK_DEF=$(abspath $(TILE)/6_final.def) CHECK_SPEF=$(abspath $(TILE)/6_final.spef) \
	  CHECK_SDC=constraints/smc_tile/func.sdc CHECK_LEFS="$(call cell_lefs)" CHECK_LIBS="$(call liberty,$(corner))" \
	  $(OPEN_LAYOUT) scripts/check_tile_final.tcl > $(TILE)/reports/final_check_$(corner).log 2>&1 \
	  && grep -E '^(PASS|FAIL|registers)' $(TILE)/reports/final_check_$(corner).log &&) true

# the whole sign-off of the tile, on the final database and its stream
tile-signoff: $(TILE)/synth/smc_tile.v $(TILE)/6_final.def $(TILE)/6_final.gds
	signoff run signoff/smc_tile.toml -j 8 --out $(CHECKS)/smc_tile-full $(SIGNOFF_ARGS)
