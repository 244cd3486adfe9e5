# implementation of the top, with the routed tile as a hardened block
.PHONY: top top-synth top-floorplan top-place top-check top-cts top-grt top-route top-final top-gds top-views top-ir top-signoff
top: top-place top-check

top-synth: $(TOP)/synth/smc_top.v
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb $(TOP)/3_place.png
top-cts: $(TOP)/4_cts.odb
top-grt: $(TOP)/5_grt.odb
top-route: $(TOP)/5_route.odb
top-final: $(TOP)/6_final.odb $(TOP)/6_final.png
top-gds: $(TOP)/6_final.gds
top-ir: $(TOP)/reports/6_final.ir

TOP_STAGE_FLOW := $(TOP_FLOW) flow/smc_top/report.tcl tools/layout_hooks.tcl
TOP_VIEW_FLOW := $(TOP_FLOW) flow/smc_top/report.tcl flow/smc_top/views.tcl
TOP_VIEW_SDC := constraints/smc_top/views.sdc
TOP_VIEW_SDC_FILES := $(TOP_VIEW_SDC) $(addprefix constraints/smc_top/,clocks.sdc ports.sdc crossings.sdc)
TOP_VIEWS := $(TOP)/views/smc_top.lef $(foreach corner,ss tt ff,$(TOP)/views/smc_top_$(corner).lib $(TOP)/views/smc_top_$(corner).tiles)

top-views: $(TOP_VIEWS)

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

$(TOP)/5_grt.odb $(TOP)/5_grt.def &: $(TOP)/4_cts.odb $(TILE_VIEWS) $(TOP_STAGE_FLOW) flow/smc_top/grt.tcl
	$(call layout,smc_top,grt,5_grt,$(TOP_SDC))

$(TOP)/5_route.odb $(TOP)/5_route.def &: $(TOP)/5_grt.odb $(TILE_VIEWS) $(TOP_STAGE_FLOW) flow/smc_top/detail.tcl
	$(call layout,smc_top,detail,5_route,$(TOP_SDC))

$(TOP)/5_eco_1.odb $(TOP)/5_eco_1.def &: $(TOP)/5_route.odb $(TILE_VIEWS) $(TOP_STAGE_FLOW) flow/smc_top/eco.tcl
	$(call layout,smc_top,eco,5_eco_1,$(TOP_SDC))

$(TOP)/5_eco_2.odb $(TOP)/5_eco_2.def &: $(TOP)/5_eco_1.odb $(TILE_VIEWS) $(TOP_STAGE_FLOW) flow/smc_top/eco.tcl flow/smc_top/eco_second.tcl
	$(call layout,smc_top,eco_second,5_eco_2,$(TOP_SDC))

$(TOP)/5_eco.odb $(TOP)/5_eco.def &: $(TOP)/5_eco_2.odb $(TILE_VIEWS) $(TOP_STAGE_FLOW) flow/smc_top/eco.tcl flow/smc_top/eco_third.tcl
	$(call layout,smc_top,eco_third,5_eco,$(TOP_SDC))

# Flat timing of both levels at each tile input of the last routed round
# (whose netlist and extraction come with its database), one corner a
# session, for the window stage
TOP_WINDOW_SDC_FILES := $(addprefix constraints/smc_top/,func.sdc clocks.sdc ports.sdc crossings.sdc)
$(TOP)/window/flat_%.tsv: $(TOP)/5_eco.odb $(TILE)/6_final.v $(TILE)/6_final.spef $(TOP_WINDOW_SDC_FILES) \
    flow/smc_top/window_flat.tcl scripts/flat_link.tcl
	$(call layout_session,flow/smc_top/window_flat.tcl,$(TOP)/window/flat_$*.log,\
	  WINDOW_CORNER=$* WINDOW_RESULTS=$@ WINDOW_LIBS="$(call liberty,$*) $(RAM_LIB)" \
	  WINDOW_TILE_NETLIST=$(TILE)/6_final.v WINDOW_TILE_SPEF=$(TILE)/6_final.spef \
	  WINDOW_TOP_NETLIST=$(TOP)/5_eco.v WINDOW_TOP_SPEF=$(TOP)/5_eco.spef WINDOW_SDC=constraints/smc_top/func.sdc)

$(TOP)/5_window.odb $(TOP)/5_window.def $(TOP)/5_window.spef &: $(TOP)/5_eco.odb $(TOP)/window/flat_SS.tsv $(TOP)/window/flat_FF.tsv \
    $(TILE_VIEWS) $(TOP_STAGE_FLOW) flow/smc_top/window.tcl
	$(call layout,smc_top,window,5_window,$(TOP_SDC))

$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef &: $(TOP)/5_window.odb $(TILE_VIEWS) $(TOP_STAGE_FLOW) flow/smc_top/final.tcl
	$(call layout,smc_top,final,6_final,$(TOP_SDC))

# Trials on the routed top, outside the build and CI: each script under
# flow/smc_top/trials/ names the commit whose last routed round it ran on and
# what it gave there. make top-trial TRIAL=name runs one on this checkout's
# last routed round.
.PHONY: top-trial
top-trial: $(TOP)/5_eco.odb
	test -n "$(TRIAL)" && test -e flow/smc_top/trials/$(TRIAL).tcl
	$(call layout,smc_top,trials/$(TRIAL),5_trial_$(TRIAL),$(TOP_SDC))

# The stream takes the routed tile's own stream for each tile. The kit ships
# no layout of the bank macro, which stays an empty cell.
$(TOP)/6_final.gds: $(TOP)/6_final.def $(TILE)/6_final.gds flow/common/stream.py
	STREAM_DEF=$(abspath $<) STREAM_GDS=$(abspath $@) STREAM_LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	STREAM_LEFS="$(abspath $(call cell_lefs) $(RAM_LEF) $(TILE)/views/smc_tile.lef)" STREAM_CELLS="$(call cell_gds)" \
	STREAM_BLOCKS=$(abspath $(TILE)/6_final.gds) STREAM_ALLOW_EMPTY=fakeram7_64x256 \
	klayout -zz -r flow/common/stream.py > $(@:.gds=.stream.log) 2>&1 || (tail -20 $(@:.gds=.stream.log); false)

# Abstract and timing views of the routed top, one corner a session, from
# constraints without a driving cell, and the clock arrival at each tile
$(TOP)/views/smc_top.lef $(TOP)/views/smc_top_ss.lib $(TOP)/views/smc_top_ss.tiles &: $(TOP)/6_final.odb $(TILE_VIEWS) $(TOP_VIEW_SDC_FILES) $(TOP_VIEW_FLOW)
	$(call layout_view,smc_top,views,SS,$(TOP_VIEW_SDC),6_final)

$(TOP)/views/smc_top_ff.lib $(TOP)/views/smc_top_ff.tiles &: $(TOP)/6_final.odb $(TILE_VIEWS) $(TOP_VIEW_SDC_FILES) $(TOP_VIEW_FLOW)
	$(call layout_view,smc_top,views,FF,$(TOP_VIEW_SDC),6_final)

$(TOP)/views/smc_top_tt.lib $(TOP)/views/smc_top_tt.tiles &: $(TOP)/6_final.odb $(TILE_VIEWS) $(TILE)/views/smc_tile_tt.latency $(TOP_VIEW_SDC_FILES) $(TOP_VIEW_FLOW)
	$(call layout_view,smc_top,views,TT,$(TOP_VIEW_SDC),6_final)

$(TOP)/reports/6_final.ir: $(TOP)/6_final.odb $(TOP_STAGE_FLOW) flow/smc_top/ir.tcl
	$(call layout,smc_top,ir,6_final_ir,$(TOP_SDC))
	grep -E 'PSM|drop' $(BUILD)/smc_top/logs/6_final_ir.log > $@

# the whole sign-off of the top, once the tile's own has passed
top-signoff: $(TOP)/synth/smc_top.v $(TOP)/6_final.def $(TOP)/6_final.gds
	python3 scripts/check_top_bumps.py signoff/smc_top.toml $(TOP)/6_final.def
	signoff run signoff/smc_top.toml -j 12 --out $(CHECKS)/smc_top-full $(SIGNOFF_ARGS)

$(TOP)/6_final.png: $(TOP)/6_final.def flow/common/picture.tcl
	$(call picture,$(call cell_lefs) $(RAM_LEF) $(TILE)/views/smc_tile.lef)

$(TOP)/3_place.png: $(TOP)/3_place.def flow/common/picture.tcl
	$(call picture,$(call cell_lefs) $(RAM_LEF) $(TILE)/views/smc_tile.lef)

top-check: $(TOP)/3_place.def
	$(call floorplan_check,smc_top,$(TOP)/3_place.def,$(call cell_lefs) $(RAM_LEF) $(TILE)/views/smc_tile.lef,$(TOP)/scan_chains.tsv)
