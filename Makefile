THREADS := 4
BUILD := build/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIBERTY_DIR := $(PLATFORM_DIR)/lib/NLDM

# RVT first, since the clock gate wrapper names the RVT gate and the first
# flavour also gives the taps
CELL_FLAVOURS := RVT LVT

# cells that no step may use: crowded small drives, flops without a scan twin,
# latches, and clock gates other than the one the RTL names
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQx4* DFFLQNx2* DFFLQNx3* \
  DHL* DLLx2* DLLx3* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
DONT_USE_smc_tile := DFFLQN* DFFASRHQNx1* DLL*
DONT_USE_smc_top :=

# the constraints use the sign-off command's helper for port budgets
SDC_HELPER_DIR := /opt/signoff

SYNTH_EFFORT := medium
SYNTH_PARAMETERS :=

LIBERTY_RELEASES := INVBUF_%_220122.lib.gz SIMPLE_%_211120.lib.gz AO_%_211120.lib.gz OA_%_211120.lib.gz SEQ_%_220123.lib
liberty = $(foreach flavour,$(CELL_FLAVOURS),$(foreach release,$(LIBERTY_RELEASES),\
  $(LIBERTY_DIR)/asap7sc7p5t_$(subst %,$(flavour)_$(1)_nldm,$(release))))
cell_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,$(subst SLVT,SL,$(subst LVT,L,$(subst RVT,R,$(CELL_FLAVOURS)))),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

FLOW_COMMON := $(wildcard flow/common/*.tcl)

TILE_RTL := rtl/common/smc_pkg.sv rtl/common/smc_clock_gate.sv $(sort $(wildcard rtl/tile/*.sv))
TILE_SDC := constraints/smc_tile/flow.sdc
TILE_SDC_FILES := $(wildcard constraints/smc_tile/*.sdc)
# the views need every arc, so they read an SDC that cuts no scan path where there is one
TILE_VIEW_SDC := $(firstword $(wildcard constraints/smc_tile/views.sdc) $(TILE_SDC))
# the top's views come from the placed tile until a routed one stands
TILE_VIEW_STAGE := 3_place
TILE := $(BUILD)/smc_tile
TILE_FLOW := flow/smc_tile/setup.tcl $(FLOW_COMMON)

TOP_RTL := $(filter-out $(TILE_RTL),$(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC := constraints/smc_top/flow.sdc
TOP_SDC_FILES := $(wildcard constraints/smc_top/*.sdc)
TOP := $(BUILD)/smc_top
TOP_FLOW := flow/smc_top/setup.tcl $(FLOW_COMMON)
RAM_LEF := $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
RAM_LIB := $(LIBERTY_DIR)/fakeram7_64x256.lib
TILE_VIEWS := $(TILE)/views/smc_tile.lef $(TILE)/views/smc_tile_ss.lib $(TILE)/views/smc_tile_ff.lib $(TILE)/views/smc_tile_tt.lib
export RAM_LEF RAM_LIB
export TILE_VIEW_DIR := $(abspath $(TILE)/views)

include tools/tools.mk

.PHONY: all
all: tile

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

# verification and sign-off; each partial run keeps its own folder, since a run empties it
CHECKS := build/checks
SIGNOFF_THREADS := 4

.PHONY: bench early model ci
bench:
	signoff lock
	signoff run signoff/smc_tile.toml -j $(SIGNOFF_THREADS) --only lock,design,bench --out $(CHECKS)/smc_tile-bench
	signoff run signoff/smc_top.toml -j $(SIGNOFF_THREADS) --only lock,design,bench --out $(CHECKS)/smc_top-bench

early: $(TILE)/3_place.def $(TOP)/3_place.def
	signoff run signoff/smc_tile.toml -j $(SIGNOFF_THREADS) --early $(TILE)/3_place.def --out $(CHECKS)/smc_tile-early
	signoff run signoff/smc_top.toml -j $(SIGNOFF_THREADS) --early $(TOP)/3_place.def --out $(CHECKS)/smc_top-early

# the protocol models run outside continuous integration
model:
	bash model/run.sh

ci: bench tile tile-check-selftest tile-cts tile-grt top early
