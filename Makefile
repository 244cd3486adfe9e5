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

FLOW_COMMON := $(filter-out flow/common/picture.tcl flow/common/handoff.tcl,$(wildcard flow/common/*.tcl))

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
TOP_SDC_FILES := $(filter-out constraints/smc_top/views.sdc,$(wildcard constraints/smc_top/*.sdc))
TOP := $(BUILD)/smc_top
TOP_FLOW := flow/smc_top/setup.tcl $(FLOW_COMMON)
RAM_LEF := $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
RAM_LIB := $(LIBERTY_DIR)/fakeram7_64x256.lib
TILE_VIEWS := $(TILE)/views/smc_tile.lef $(TILE)/views/smc_tile_ss.lib $(TILE)/views/smc_tile_ff.lib $(TILE)/views/smc_tile_tt.lib \
  $(TILE)/views/smc_tile_ss.latency $(TILE)/views/smc_tile_ff.latency
export RAM_LEF RAM_LIB
export TILE_VIEW_DIR := $(abspath $(TILE)/views)

include tools/tools.mk

.PHONY: all
all: tile

include flow/smc_tile/block.mk
include flow/smc_top/block.mk
include flow/common/handoff.mk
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
CI_GROUPS := signoff-steps-selftest workload-seeds workload-seeds-selftest bench coverage tile tile-check-selftest top chains-check chains-check-selftest top-final route-check route-check-selftest early netsim netsim-cases equiv
ci: $(CI_GROUPS)

.PHONY: ci-groups
ci-groups:
	@echo $(words $(CI_GROUPS))

# the chain definitions that the stitching writes at placement, committed
.PHONY: chains chains-check chains-check-selftest
chains: $(TILE)/3_place.odb $(TOP)/3_place.odb
	for level in smc_tile smc_top; do \
	  { echo "# generated by the scan stitching of flow/common/scan.tcl when $$level is placed, copied by make chains"; \
	    cat $(BUILD)/$$level/scan_chains.tsv; } > flow/$$level/scan_chains.tsv; done

chains-check: $(TILE)/3_place.odb $(TOP)/3_place.odb
	bash scripts/check_chain_file.sh flow/smc_tile/scan_chains.tsv $(TILE)/scan_chains.tsv
	bash scripts/check_chain_file.sh flow/smc_top/scan_chains.tsv $(TOP)/scan_chains.tsv

# the tile's definition against the top's chains
chains-check-selftest: $(TOP)/3_place.odb
	! bash scripts/check_chain_file.sh flow/smc_tile/scan_chains.tsv $(TOP)/scan_chains.tsv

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

# The whole sign-off from a clean checkout: both levels to their GDS and
# views, ECOs included, the sign-off command's whole run at each level, the
# tile first and each with --record, and then the project's own checks. Each
# step runs even when one before it failed, and the last lines give every
# level's verdict and every check's result.
SIGNOFF_STEPS := layouts tile-signoff top-signoff tile-final-check tile-final-floorplan top-final-floorplan \
  top-cell-mix flat-timing ir-sum tile-check top-check chains-check netsim equiv
.PHONY: signoff layouts
signoff:
	bash scripts/signoff_steps.sh build/signoff-steps $(SIGNOFF_STEPS)

# The closing tally of make signoff on stub steps: a level at SIGNOFF PASS
# counts as passed, one at SIGNOFF OPEN and a failing check count as misses.
SELFTEST_STEPS := build/selftest/signoff-steps
.PHONY: signoff-steps-selftest selftest-pass-signoff selftest-open-signoff selftest-pass-step selftest-fail-step
signoff-steps-selftest:
	rm -rf $(SELFTEST_STEPS)
	mkdir -p $(SELFTEST_STEPS)
	bash scripts/signoff_steps.sh $(SELFTEST_STEPS)/good selftest-pass-signoff selftest-pass-step > $(SELFTEST_STEPS)/good.log 2>&1 \
	  || (cat $(SELFTEST_STEPS)/good.log; false)
	grep -x 'all 2 steps passed' $(SELFTEST_STEPS)/good.log
	! bash scripts/signoff_steps.sh $(SELFTEST_STEPS)/bad selftest-pass-signoff selftest-open-signoff selftest-pass-step \
	  selftest-fail-step > $(SELFTEST_STEPS)/bad.log 2>&1
	grep -x '2 of 4 steps did not pass' $(SELFTEST_STEPS)/bad.log
selftest-pass-signoff:
	@echo 'SIGNOFF PASS stub: 1 passed'
selftest-open-signoff:
	@echo 'SIGNOFF OPEN stub (not signed off): 1 failed'; false
selftest-pass-step:
	@true
selftest-fail-step:
	@false

layouts: $(TILE)/6_final.gds $(TILE)/6_final.spef tile-views tile-spef $(TOP)/6_final.gds

# after a fresh checkout, give committed files their commit times, so that a
# kept build is redone only where its inputs changed
.PHONY: restore-dates
restore-dates:
	bash scripts/restore_dates.sh
