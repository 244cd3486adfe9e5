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

FLOW_COMMON := $(filter-out flow/common/picture.tcl,$(wildcard flow/common/*.tcl))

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

include flow/smc_tile/block.mk
include flow/smc_top/block.mk
include tests/netlist/netlist.mk
include tools/equiv.mk

# verification and sign-off; each partial run keeps its own folder, since a run empties it
CHECKS := build/checks
SIGNOFF_THREADS := 4

.PHONY: bench coverage early model ci route-check route-check-selftest
bench:
	signoff lock
	signoff run signoff/smc_tile.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,mutants --out $(CHECKS)/smc_tile-bench
	signoff run signoff/smc_top.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,mutants --out $(CHECKS)/smc_top-bench

# code coverage of the benches, at both levels, from the freeze of the RTL on
coverage:
	signoff run signoff/smc_tile.toml -j $(SIGNOFF_THREADS) --only coverage --out $(CHECKS)/smc_tile-coverage
	signoff run signoff/smc_top.toml -j $(SIGNOFF_THREADS) --only coverage --out $(CHECKS)/smc_top-coverage

# the router's violations and the final slack of both routed levels, each
# failing unless signoff/pending lists it
route-check: $(TILE)/6_final.odb $(TOP)/6_final.odb
	python3 scripts/check_route.py smc_tile $(TILE)/reports signoff/pending
	python3 scripts/check_route.py smc_top $(TOP)/reports signoff/pending

# a level with router shorts and a hold miss that nothing lists
route-check-selftest:
	! python3 scripts/check_route.py smc_case tests/cases/route_bad tests/cases/route_bad/pending

early: $(TILE)/3_place.def $(TOP)/3_place.def
	signoff run signoff/smc_tile.toml -j $(SIGNOFF_THREADS) --early $(TILE)/3_place.def --out $(CHECKS)/smc_tile-early
	signoff run signoff/smc_top.toml -j $(SIGNOFF_THREADS) --early $(TOP)/3_place.def --out $(CHECKS)/smc_top-early

# the protocol models run outside continuous integration
model:
	bash model/run.sh

# both levels through detailed routing, and the last netlists proved equal to the RTL
CI_GROUPS := bench coverage tile tile-check-selftest top top-final route-check route-check-selftest early netsim netsim-cases equiv
ci: $(CI_GROUPS)

.PHONY: ci-groups
ci-groups:
	@echo $(words $(CI_GROUPS))

# small pictures for the run records, written from the final layouts
.PHONY: pictures
pictures: runs/images/smc_tile_routed.png runs/images/smc_top_routed.png

runs/images/smc_tile_routed.png: export PICTURE_WIDTH := 500
runs/images/smc_top_routed.png: export PICTURE_WIDTH := 700
runs/images/%.png: export PICTURE_DENSITY := false

runs/images/smc_tile_routed.png: $(TILE)/6_final.def flow/common/picture.tcl
	$(call picture,$(call cell_lefs))

runs/images/smc_top_routed.png: $(TOP)/6_final.def flow/common/picture.tcl
	$(call picture,$(call cell_lefs) $(RAM_LEF) $(TILE)/views/smc_tile.lef)

include tests/targets.mk

# after a fresh checkout, give committed files their commit times, so that a
# kept build is redone only where its inputs changed
.PHONY: restore-dates
restore-dates:
	bash scripts/restore_dates.sh
