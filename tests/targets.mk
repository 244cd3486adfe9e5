# targets of the requirements that the sign-off command leaves to the project
.PHONY: targets targets-selftest flat-timing flat-timing-selftest tile-final-floorplan top-final-floorplan \
  top-cell-mix top-cell-mix-selftest ir-sum ir-sum-selftest

TARGETS := build/targets

# The stage of the top that these checks read. Until the top is routed, a
# stage with its clock tree can stand in, timed on wires estimated from its
# global routes or its placement.
TARGET_TOP_STAGE ?= 6_final
TARGET_TOP_LEFS = $(call cell_lefs) $(RAM_LEF) $(TILE)/views/smc_tile.lef

targets: tile-final-check tile-final-floorplan top-final-floorplan top-cell-mix flat-timing ir-sum
targets-selftest: tile-check-selftest flat-timing-selftest top-cell-mix-selftest ir-sum-selftest

# flat timing of the engine, every mode at the slow and fast corners
FLAT_DIR := $(TARGETS)/flat/$(TARGET_TOP_STAGE)
FLAT_MODES := func shift capture bist
FLAT_CORNERS := SS FF
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).tsv))
FLAT_TOP_SPEF := $(if $(filter 6_final,$(TARGET_TOP_STAGE)),$(TOP)/6_final.spef,$(FLAT_DIR)/smc_top_estimated.spef)
FLAT_INPUTS := $(TILE)/6_final.v $(TILE)/6_final.spef $(TOP)/$(TARGET_TOP_STAGE).v \
  $(if $(filter 6_final,$(TARGET_TOP_STAGE)),$(TOP)/6_final.spef,$(TOP)/$(TARGET_TOP_STAGE).odb)

# OpenSTA runs the same script, some twenty times slower, and picks the
# register that the port budgets count from in its own way
FLAT_TOOL ?= $(LAYOUT)

# $(1) mode, $(2) corner, $(3) results, $(4) tile parasitics
define flat_run
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(call liberty,$(2)) $(RAM_LIB)" \
	FLAT_TILE_NETLIST=$(TILE)/6_final.v FLAT_TILE_SPEF=$(4) \
	FLAT_TOP_NETLIST=$(TOP)/$(TARGET_TOP_STAGE).v FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	FLAT_SDC=constraints/smc_top/$(1).sdc FLAT_RESULTS=$(3) \
	$(FLAT_TOOL) scripts/flat_timing.tcl > $(basename $(3)).log 2>&1
endef

# wires of an unrouted top, estimated from its database
define flat_estimate
	$(if $(filter 6_final,$(TARGET_TOP_STAGE)),,mkdir -p $(dir $(FLAT_TOP_SPEF)) && \
	ESTIMATE_DB=$(TOP)/$(TARGET_TOP_STAGE).odb ESTIMATE_SPEF=$(FLAT_TOP_SPEF) \
	ESTIMATE_LIBS="$(call liberty,SS) $(RAM_LIB) $(TILE)/views/smc_tile_ss.lib" \
	$(LAYOUT) scripts/estimate_top_parasitics.tcl > $(dir $(FLAT_TOP_SPEF))estimate.log 2>&1 ; tail -1 $(dir $(FLAT_TOP_SPEF))estimate.log)
endef

flat_mode = $(firstword $(subst _, ,$(notdir $(basename $(1)))))
flat_corner = $(lastword $(subst _, ,$(notdir $(basename $(1)))))

# Each session runs even when an earlier one failed, so that the table has
# every figure. A session that stops early leaves no results, which fails.
flat-timing:
	rm -rf $(FLAT_DIR)
	mkdir -p $(FLAT_DIR)
	for file in $(FLAT_INPUTS); do test -e $$file || echo "missing $$file"; done
	$(flat_estimate)
	$(foreach run,$(FLAT_RUNS),$(call flat_run,$(call flat_mode,$(run)),$(call flat_corner,$(run)),$(run),$(TILE)/6_final.spef) ;) \
	tclsh scripts/results_table.tcl "flat timing on the top's $(TARGET_TOP_STAGE)" $(FLAT_RUNS)

# the tile's parasitics left out but for one net, which the annotation check must refuse
flat-timing-selftest:
	rm -rf $(TARGETS)/selftest/flat
	mkdir -p $(TARGETS)/selftest/flat
	$(flat_estimate)
	! $(call flat_run,func,SS,$(TARGETS)/selftest/flat/func_SS.tsv,tests/cases/tile_no_parasitics.spef)
	grep -E '^unannotated_loads .* FAIL' $(TARGETS)/selftest/flat/func_SS.log | cut -c1-100

# utilization, channels, pins and chains of the routed levels
tile-final-floorplan:
	CHECK_ROUTED=1 $(call floorplan_check,smc_tile,$(TILE)/6_final.def,$(call cell_lefs),$(TILE)/scan_chains.tsv)

top-final-floorplan:
	CHECK_ROUTED=1 $(call floorplan_check,smc_top,$(TOP)/$(TARGET_TOP_STAGE).def,$(TARGET_TOP_LEFS),$(TOP)/scan_chains.tsv)

# hold buffer area and SLVT share of the top's own cells
define cell_mix
	CHECK_BLOCK=$(1) CHECK_DEF=$(abspath $(2)) CHECK_LEFS="$(abspath $(3))" $(OPEN_LAYOUT) scripts/check_cell_mix.tcl
endef

top-cell-mix:
	$(call cell_mix,smc_top,$(TOP)/$(TARGET_TOP_STAGE).def,$(TARGET_TOP_LEFS))

# every buffer of the top renamed as a hold buffer
top-cell-mix-selftest:
	$(call mutate,tests/cases/top_hold_buffers.tcl,$(TOP)/$(TARGET_TOP_STAGE).def,$(TARGETS)/selftest/top_hold_buffers.def,$(TARGET_TOP_LEFS))
	! $(call cell_mix,smc_top,$(TARGETS)/selftest/top_hold_buffers.def,$(TARGET_TOP_LEFS)) > $(TARGETS)/selftest/top_hold_buffers.log 2>&1
	grep -E '^hold_buffer_area_pct .* FAIL' $(TARGETS)/selftest/top_hold_buffers.log

# static drop of both levels together, from their whole sign-off runs
ir-sum:
	IR_TILE_REPORT=$(CHECKS)/smc_tile-full/report.json IR_TOP_REPORT=$(CHECKS)/smc_top-full/report.json \
	tclsh scripts/check_ir_sum.tcl

# each level within its own share, but the workload short of the peak
ir-sum-selftest:
	mkdir -p $(TARGETS)/selftest
	! IR_TILE_REPORT=tests/cases/ir_over/smc_tile.json IR_TOP_REPORT=tests/cases/ir_over/smc_top.json \
	  tclsh scripts/check_ir_sum.tcl > $(TARGETS)/selftest/ir_over.log
	grep -E '^VDD drop_pct .* FAIL' $(TARGETS)/selftest/ir_over.log

# The top bench's throughput run at other entry counts. The top takes the
# tile's default, so each count gets a copy of the package with
# ENTRIES_PER_TILE changed, outside the repository.
.PHONY: throughput-entries throughput-entries-selftest
THROUGHPUT_ENTRIES ?= 48 52 56
THROUGHPUT_SEEDS ?= 1 2 3
THROUGHPUT_DIR := $(TARGETS)/throughput
RTL_TIME_LIMIT := 600

# $(1) folder, $(2) entry count
define throughput_copy
	mkdir -p $(1)
	sed 's/ENTRIES_PER_TILE = [0-9]*;/ENTRIES_PER_TILE = $(2);/' rtl/common/smc_pkg.sv > $(1)/smc_pkg.sv
	sed 's#^rtl/common/smc_pkg.sv$$#$(1)/smc_pkg.sv#' tb/smc_top.f > $(1)/smc_top.f
	grep -q 'ENTRIES_PER_TILE = $(2);' $(1)/smc_pkg.sv
	grep -qx '$(1)/smc_pkg.sv' $(1)/smc_top.f

endef

# $(1) folder, $(2) entry counts, $(3) seeds
define throughput_runs
	rm -rf $(1)
	$(foreach count,$(2),$(call throughput_copy,$(1)/$(count),$(count)))
	$(foreach count,$(2),$(foreach seed,$(3),\
	  $(call rtl_simulation,$(1)/$(count)/smc_top.f,smc_top_tb,+test=throughput +seed=$(seed),$(1)/$(count)/seed$(seed).log) ;))
endef

throughput-entries:
	$(call throughput_runs,$(THROUGHPUT_DIR),$(THROUGHPUT_ENTRIES),$(THROUGHPUT_SEEDS))
	python3 scripts/throughput_table.py $(THROUGHPUT_DIR) "$(THROUGHPUT_ENTRIES)" "$(THROUGHPUT_SEEDS)"

# 57 entries lie outside the accepted range, and the bench fails on the count that CONFIG reports
throughput-entries-selftest:
	$(call throughput_runs,$(TARGETS)/selftest/throughput,57,1)
	! python3 scripts/throughput_table.py $(TARGETS)/selftest/throughput 57 1

# The top bench's workload run at the peak and at 90% of it with beats up to
# 20 cycles after their responses, over several seeds at the default entry
# count. The table fails on any run that carried less than it was offered.
.PHONY: workload-seeds
WORKLOAD_SEEDS ?= 1 2 3 4
WORKLOAD_ENTRIES := 56
WORKLOAD_DIR := $(TARGETS)/workload
WORKLOAD_FILES := tb/smc_top.f
WORKLOAD_RUNS := peak load90
workload_peak :=
workload_load90 := +offer_pct=90 +beat_delay_max=20

workload-seeds:
	rm -rf $(WORKLOAD_DIR)
	$(foreach run,$(WORKLOAD_RUNS),$(foreach seed,$(WORKLOAD_SEEDS),\
	  $(call rtl_simulation,$(WORKLOAD_FILES),smc_top_tb,+test=workload $(workload_$(run)) +seed=$(seed),$(WORKLOAD_DIR)/$(run)/seed$(seed).log) ;))
	python3 scripts/workload_table.py $(WORKLOAD_DIR) $(WORKLOAD_ENTRIES) "$(WORKLOAD_RUNS)" "$(WORKLOAD_SEEDS)"

# beats up to 300 cycles after their responses, later than the run allows,
# so that the table must find the load short of what was offered
.PHONY: workload-seeds-selftest
workload-seeds-selftest:
	rm -rf $(TARGETS)/selftest/workload
	$(call rtl_simulation,$(WORKLOAD_FILES),smc_top_tb,+test=workload +offer_pct=90 +beat_delay_max=300 +seed=1,$(TARGETS)/selftest/workload/load90/seed1.log)
	! python3 scripts/workload_table.py $(TARGETS)/selftest/workload $(WORKLOAD_ENTRIES) load90 1
