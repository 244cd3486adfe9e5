EQUIVALENCE := eqcheck
EQUIV := build/equiv
EQUIV_BUDGET_S := 300
EQUIV_TILE_STAGE := 6_final
EQUIV_TOP_STAGE ?= 6_final

EQUIV_TILE_LIBS := $(call liberty,SS)
EQUIV_TOP_LIBS := $(call liberty,SS) $(RAM_LIB) $(TILE)/views/smc_tile_ss.lib

# Each level is proved in two steps: the RTL against the placed netlist, the
# first with scan, and the placed netlist against the last one that the flow
# has made, flop by flop. The clock tree builder copies clock gates, which the
# proof against the RTL cannot pair but the flop by flop proof can. Until a
# level goes past placement the first step alone applies.
.PHONY: equiv equiv-tile equiv-tile-rtl equiv-tile-layout equiv-top equiv-top-rtl equiv-top-layout equiv-selftest
equiv: equiv-tile equiv-top equiv-selftest
equiv-tile: equiv-tile-rtl equiv-tile-layout
equiv-top: equiv-top-rtl $(if $(filter-out 3_place,$(EQUIV_TOP_STAGE)),equiv-top-layout)

# $(1) folder, $(2) job, $(3) exit code expected. The checker refuses paths
# through the build link and inputs in its own folder, so it runs in the real
# folder with its inputs in in/. Exit 2 is no answer and fails like a
# difference.
define equiv_run
	cd "$$(realpath $(1))" && { $(EQUIVALENCE) --config in/$(2).yaml > $(2).out 2>&1; status=$$?; \
	  echo "$(1) $(2): $$(grep -ho 'Verdict: [A-Z-]* (exit [0-9]*)' $(2).out || echo exit $$status)"; \
	  test $$status -eq $(3) || { tail -5 $(2).out; echo "exit $(3) expected"; false; }; }
endef

# $(1) level, $(2) candidate, $(3) libraries, $(4) clocks, $(5) constants
define equiv_rtl_job
	cd "$$(realpath $(EQUIV)/$(1)/rtl)" && python3 $(CURDIR)/tools/equiv_job.py --top $(1) \
	  --golden in/ref.v --candidate in/$(2).v --reference in/ref.findings --hints in/stages \
	  $(addprefix --lib ,$(abspath $(3))) $(addprefix --clock ,$(4)) $(addprefix --const ,$(5)) \
	  --budget $(EQUIV_BUDGET_S) --threads $(THREADS) --report $(2).json --log $(2).log -o in/$(2).yaml
endef

# $(1) level, $(2) candidate, $(3) libraries, $(4) clocks
define equiv_layout_job
	cd "$$(realpath $(EQUIV)/$(1)/layout)" && python3 $(CURDIR)/tools/equiv_job.py --top $(1) \
	  --golden in/3_place.v --candidate in/$(2).v \
	  $(addprefix --lib ,$(abspath $(3))) $(addprefix --clock ,$(4)) \
	  --budget $(EQUIV_BUDGET_S) --threads $(THREADS) --report $(2).json --log $(2).log -o in/$(2).yaml
endef

# The flow's synthesis is run again with its inner stages kept, as hints for
# the first step. The checker believes nothing in them, and the netlist that
# it compares is the flow's own.
$(EQUIV)/smc_tile/synth/smc_tile.v: private SYNTHESIS := EQUIV_STAGES=$(abspath $(EQUIV)/smc_tile/rtl/in/stages) $(SYNTHESIS) tools/equiv_stages.tcl
$(EQUIV)/smc_tile/synth/smc_tile.v: $(TILE_RTL) $(TILE_LAYOUT_SDC) tools/synth.tcl tools/equiv_stages.tcl
	rm -rf $(EQUIV)/smc_tile/rtl/in/stages
	$(call synthesize,smc_tile,$(TILE_RTL),$(TILE_SDC),$(call liberty,SS),$(DONT_USE_CELLS) $(DONT_USE_smc_tile),)
	cmp -s $@ $(TILE)/synth/smc_tile.v || echo "smc_tile: hints from a netlist that is not the flow's, the proof may be slower"

$(EQUIV)/smc_top/synth/smc_top.v: private SYNTHESIS := EQUIV_STAGES=$(abspath $(EQUIV)/smc_top/rtl/in/stages) $(SYNTHESIS) tools/equiv_stages.tcl
$(EQUIV)/smc_top/synth/smc_top.v: $(TOP_RTL) $(TILE_RTL) $(TOP_SDC_FILES) $(TILE)/views/smc_tile_ss.lib tools/synth.tcl tools/equiv_stages.tcl
	rm -rf $(EQUIV)/smc_top/rtl/in/stages
	$(call synthesize,smc_top,$(TILE_RTL) $(TOP_RTL),$(TOP_SDC),$(call liberty,SS) $(RAM_LIB) $(abspath $(TILE)/views/smc_tile_ss.lib),$(DONT_USE_CELLS) $(DONT_USE_smc_top),smc_tile)
	cmp -s $@ $(TOP)/synth/smc_top.v || echo "smc_top: hints from a netlist that is not the flow's, the proof may be slower"

# references, without the scan outputs
$(EQUIV)/smc_tile/rtl/in/ref.v: $(TILE_RTL)
	mkdir -p $(dir $@)
	$(SYNTHESIS) ref --top smc_tile $(addprefix --lib ,$(call liberty,SS)) --remove-port scan_out \
	  --findings $(dir $@)ref.findings -o $@ $(TILE_RTL) > $(dir $@)ref.log 2>&1 || (tail -20 $(dir $@)ref.log; false)

# the tile is a box at the top; its Liberty view gives the box's pins to the
# reference, the hints and the netlists alike
$(EQUIV)/smc_top/rtl/in/ref.v: $(TOP_RTL) $(TILE_RTL)
	mkdir -p $(dir $@)
	$(SYNTHESIS) ref --top smc_top $(addprefix --lib ,$(call liberty,SS) $(RAM_LIB)) --blackbox smc_tile --remove-port scan_out \
	  --findings $(dir $@)ref.findings -o $@ $(TILE_RTL) $(TOP_RTL) > $(dir $@)ref.log 2>&1 || (tail -20 $(dir $@)ref.log; false)

# placed netlists for the first step, with the scan outputs made internal wires
$(EQUIV)/smc_tile/rtl/in/3_place.v: $(TILE)/3_place.odb tools/equiv_netlist.py
	mkdir -p $(dir $@)
	python3 tools/equiv_netlist.py --top smc_tile --drop-output scan_out $(TILE)/3_place.v $@

$(EQUIV)/smc_top/rtl/in/3_place.v: $(TOP)/3_place.odb tools/equiv_netlist.py
	mkdir -p $(dir $@)
	python3 tools/equiv_netlist.py --top smc_top --drop-output scan_out $(TOP)/3_place.v $@

# whole netlists for the second step, each written beside its stage's database
$(EQUIV)/smc_tile/layout/in/%.v: $(TILE)/%.odb
	mkdir -p $(dir $@)
	cp $(TILE)/$*.v $@

$(EQUIV)/smc_top/layout/in/%.v: $(TOP)/%.odb
	mkdir -p $(dir $@)
	cp $(TOP)/$*.v $@

# scan_en holds the chains and clock gates in function, and scan_mode the
# synchronized resets; the second step compares the chains too
equiv-tile-rtl: $(EQUIV)/smc_tile/rtl/in/ref.v $(EQUIV)/smc_tile/rtl/in/3_place.v $(EQUIV)/smc_tile/synth/smc_tile.v tools/equiv_job.py
	$(call equiv_rtl_job,smc_tile,3_place,$(EQUIV_TILE_LIBS),core_clk,scan_en=0)
	$(call equiv_run,$(EQUIV)/smc_tile/rtl,3_place,0)

equiv-tile-layout: $(EQUIV)/smc_tile/layout/in/3_place.v $(EQUIV)/smc_tile/layout/in/$(EQUIV_TILE_STAGE).v tools/equiv_job.py
	$(call equiv_layout_job,smc_tile,$(EQUIV_TILE_STAGE),$(EQUIV_TILE_LIBS),core_clk)
	$(call equiv_run,$(EQUIV)/smc_tile/layout,$(EQUIV_TILE_STAGE),0)

equiv-top-rtl: $(EQUIV)/smc_top/rtl/in/ref.v $(EQUIV)/smc_top/rtl/in/3_place.v $(EQUIV)/smc_top/synth/smc_top.v tools/equiv_job.py
	$(call equiv_rtl_job,smc_top,3_place,$(EQUIV_TOP_LIBS),core_clk axi_clk tap_tck,scan_en=0 scan_mode=0)
	$(call equiv_run,$(EQUIV)/smc_top/rtl,3_place,0)

equiv-top-layout: $(EQUIV)/smc_top/layout/in/3_place.v $(EQUIV)/smc_top/layout/in/$(EQUIV_TOP_STAGE).v tools/equiv_job.py
	$(call equiv_layout_job,smc_top,$(EQUIV_TOP_STAGE),$(EQUIV_TOP_LIBS),core_clk axi_clk tap_tck)
	$(call equiv_run,$(EQUIV)/smc_top/layout,$(EQUIV_TOP_STAGE),0)

# both steps must find one gate of the tile changed
equiv-selftest: $(EQUIV)/smc_tile/rtl/in/ref.v $(EQUIV)/smc_tile/rtl/in/3_place.v $(EQUIV)/smc_tile/synth/smc_tile.v \
  $(EQUIV)/smc_tile/layout/in/3_place.v $(EQUIV)/smc_tile/layout/in/$(EQUIV_TILE_STAGE).v tools/equiv_job.py tests/cases/equiv_gate_swap.py
	python3 tests/cases/equiv_gate_swap.py $(EQUIV)/smc_tile/rtl/in/3_place.v $(EQUIV)/smc_tile/rtl/in/mutated.v
	$(call equiv_rtl_job,smc_tile,mutated,$(EQUIV_TILE_LIBS),core_clk,scan_en=0)
	$(call equiv_run,$(EQUIV)/smc_tile/rtl,mutated,1)
	python3 tests/cases/equiv_gate_swap.py $(EQUIV)/smc_tile/layout/in/$(EQUIV_TILE_STAGE).v $(EQUIV)/smc_tile/layout/in/mutated.v
	$(call equiv_layout_job,smc_tile,mutated,$(EQUIV_TILE_LIBS),core_clk)
	$(call equiv_run,$(EQUIV)/smc_tile/layout,mutated,1)
