include tools/sim.mk

.PHONY: netsim netsim-tile-scan netsim-tile-reset netsim-top-scan netsim-top-reset netsim-top-idcode netsim-top-bist \
  netsim-cases netsim-case-tile-swap netsim-case-tile-cut netsim-case-top-lockup netsim-case-tile-reset netsim-case-top-reset \
  netsim-case-top-idcode netsim-case-top-ir-cut netsim-case-top-bank-stuck

netsim: netsim-tile-scan netsim-tile-reset netsim-top-scan netsim-top-reset netsim-top-idcode netsim-top-bist
netsim-cases: netsim-case-tile-swap netsim-case-tile-cut netsim-case-top-lockup netsim-case-tile-reset netsim-case-top-reset \
  netsim-case-top-idcode netsim-case-top-ir-cut netsim-case-top-bank-stuck

NETSIM := build/netsim
NETSIM_TIME_LIMIT := 300
NETSIM_TILE_CHAINS := 8
NETSIM_TOP_CHAINS := 72

# Both levels are simulated from their final netlists, which carry the
# stitched chains. NETSIM_TOP_STAGE=3_place simulates the placed top.
NETSIM_TILE_STAGE ?= 6_final
NETSIM_TILE_NETLIST := $(TILE)/$(NETSIM_TILE_STAGE).v
NETSIM_TOP_STAGE ?= 6_final
NETSIM_TOP_NETLIST := $(TOP)/$(NETSIM_TOP_STAGE).v

# The flow's products are not prerequisites, since make would then rebuild a
# block whenever a flow script changed. A missing one fails the target.
NETSIM_TILE_INPUTS := $(NETSIM_TILE_NETLIST) $(TILE)/scan_chains.tsv
NETSIM_TOP_INPUTS := $(NETSIM_TILE_INPUTS) $(NETSIM_TOP_NETLIST) $(TOP)/scan_chains.tsv

define netsim_inputs
	@for input in $(1); do test -f $$input || { echo "$$input is missing"; exit 1; }; done
endef

# cell models
NETSIM_KIT_CELLS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
NETSIM_LVT_CELLS := $(NETSIM)/cells/asap7_lvt.v

# The kit models its RVT cells alone. The LVT cells have the same functions,
# so their models are the RVT ones renamed, less the primitives both sets use.
$(NETSIM_LVT_CELLS): $(NETSIM_KIT_CELLS)
	mkdir -p $(dir $@)
	awk '/^primitive/ {skip = 1} !skip {gsub(/_ASAP7_75t_R/, "_ASAP7_75t_L"); print} /^endprimitive/ {skip = 0}' $^ > $@

NETSIM_SCAN_VERDICT = python3 scripts/netsim_verdict.py scan
NETSIM_RESET_VERDICT = python3 scripts/netsim_verdict.py reset
NETSIM_TAP_VERDICT = python3 scripts/netsim_verdict.py checks
NETSIM_IDCODE_CHECKS := idcode-trst bypass-1111 bypass-0101 idcode-tms-reset idcode-selected capture-ir tdo-idle
NETSIM_BIST_BANKS := $(foreach bank,0 1 2 3 4 5 6 7,bank-$(bank))
NETSIM_BIST_CHECKS := status-reset done $(NETSIM_BIST_BANKS) capture-ir tdo-idle
NETSIM_TILE_ORDER := --chains $(TILE)/scan_chains.tsv
NETSIM_TOP_ORDER := --chains $(TOP)/scan_chains.tsv --block-netlist $(NETSIM_TILE_NETLIST) --block-chains $(TILE)/scan_chains.tsv

# $(1) folder, $(2) netlist traced, $(3) chain orders
define netsim_chain_table
	mkdir -p $(1)
	python3 scripts/scan_chain_table.py --netlist $(2) $(3) --out $(1)/chains.svh > $(1)/chains.log \
	  || (cat $(1)/chains.log; false)
	grep 'not as stitched' $(1)/chains.log || true
endef

# $(1) level, $(2) netlists simulated, $(3) folder, $(4) verdict options
define netsim_scan
	$(call netlist_simulation,tests/netlist/$(1)_scan.f,$(2),$(1)_scan_tb,$(3),$(3)/scan.log,$(NETSIM_SCAN_VERDICT) --log $(3)/scan.log $(4))
endef

define netsim_reset
	$(call netlist_simulation,tests/netlist/$(1)_reset.f,$(2),$(1)_reset_tb,$(3),$(3)/reset.log,$(NETSIM_RESET_VERDICT) --log $(3)/reset.log $(4))
endef

# $(1) run, $(2) file list, $(3) netlists simulated, $(4) folder, $(5) verdict options
define netsim_tap
	$(call netlist_simulation,$(2),$(3),smc_top_tap_tb,$(4),$(4)/$(1).log,$(NETSIM_TAP_VERDICT) --log $(4)/$(1).log $(5))
endef

# scan shift
netsim-tile-scan: $(NETSIM_LVT_CELLS)
	$(call netsim_inputs,$(NETSIM_TILE_INPUTS))
	$(call netsim_chain_table,$(NETSIM)/smc_tile,$(NETSIM_TILE_NETLIST),$(NETSIM_TILE_ORDER))
	$(call netsim_scan,smc_tile,$(NETSIM_TILE_NETLIST),$(NETSIM)/smc_tile,--chains $(NETSIM_TILE_CHAINS) --name "smc_tile $(NETSIM_TILE_STAGE) scan shift")

netsim-top-scan: $(NETSIM_LVT_CELLS)
	$(call netsim_inputs,$(NETSIM_TOP_INPUTS))
	$(call netsim_chain_table,$(NETSIM)/smc_top,$(NETSIM_TOP_NETLIST),$(NETSIM_TOP_ORDER))
	$(call netsim_scan,smc_top,$(NETSIM_TILE_NETLIST) $(NETSIM_TOP_NETLIST),$(NETSIM)/smc_top,--chains $(NETSIM_TOP_CHAINS) --name "smc_top $(NETSIM_TOP_STAGE) scan shift")

# outputs known after reset
netsim-tile-reset: $(NETSIM_LVT_CELLS)
	$(call netsim_inputs,$(NETSIM_TILE_INPUTS))
	$(call netsim_reset,smc_tile,$(NETSIM_TILE_NETLIST),$(NETSIM)/smc_tile,--name "smc_tile $(NETSIM_TILE_STAGE) reset")

netsim-top-reset: $(NETSIM_LVT_CELLS)
	$(call netsim_inputs,$(NETSIM_TOP_INPUTS))
	$(call netsim_reset,smc_top,$(NETSIM_TILE_NETLIST) $(NETSIM_TOP_NETLIST),$(NETSIM)/smc_top,--name "smc_top $(NETSIM_TOP_STAGE) reset")

# the TAP on the top, with the tiles as netlists and the banks as the macro's model
netsim-top-idcode: $(NETSIM_LVT_CELLS)
	$(call netsim_inputs,$(NETSIM_TOP_INPUTS))
	$(call netsim_tap,idcode,tests/netlist/smc_top_idcode.f,$(NETSIM_TILE_NETLIST) $(NETSIM_TOP_NETLIST),$(NETSIM)/smc_top,--expect $(NETSIM_IDCODE_CHECKS) --name "smc_top $(NETSIM_TOP_STAGE) IDCODE and BYPASS")

netsim-top-bist: $(NETSIM_LVT_CELLS)
	$(call netsim_inputs,$(NETSIM_TOP_INPUTS))
	$(call netsim_tap,bist,tests/netlist/smc_top_bist.f,$(NETSIM_TILE_NETLIST) $(NETSIM_TOP_NETLIST),$(NETSIM)/smc_top,--expect $(NETSIM_BIST_CHECKS) --name "smc_top $(NETSIM_TOP_STAGE) BIST from the TAP")

# Each case below gives a check a faulty input (a copy of a netlist, a bank
# model or an expected value) so that it must fail, and the target fails if
# that check passes or does not run to its end.
NETSIM_CASES := $(NETSIM)/cases
NETSIM_REFUSE := --expect-failure --name

netsim-case-tile-swap: $(NETSIM_LVT_CELLS)
	$(call netsim_inputs,$(NETSIM_TILE_INPUTS))
	mkdir -p $(NETSIM_CASES)/tile_swap
	python3 tests/cases/scan_chain_fault.py swap --netlist $(NETSIM_TILE_NETLIST) --chains $(TILE)/scan_chains.tsv \
	  --at 1:200 6:800 --out $(NETSIM_CASES)/tile_swap/smc_tile.v
	$(call netsim_chain_table,$(NETSIM_CASES)/tile_swap,$(NETSIM_CASES)/tile_swap/smc_tile.v,$(NETSIM_TILE_ORDER))
	$(call netsim_scan,smc_tile,$(NETSIM_CASES)/tile_swap/smc_tile.v,$(NETSIM_CASES)/tile_swap,--chains $(NETSIM_TILE_CHAINS) $(NETSIM_REFUSE) "flops swapped")

netsim-case-tile-cut: $(NETSIM_LVT_CELLS)
	$(call netsim_inputs,$(NETSIM_TILE_INPUTS))
	mkdir -p $(NETSIM_CASES)/tile_cut
	python3 tests/cases/scan_chain_fault.py cut --netlist $(NETSIM_TILE_NETLIST) --chains $(TILE)/scan_chains.tsv \
	  --at 4:500 --out $(NETSIM_CASES)/tile_cut/smc_tile.v
	$(call netsim_chain_table,$(NETSIM_CASES)/tile_cut,$(NETSIM_CASES)/tile_cut/smc_tile.v,$(NETSIM_TILE_ORDER))
	$(call netsim_scan,smc_tile,$(NETSIM_CASES)/tile_cut/smc_tile.v,$(NETSIM_CASES)/tile_cut,--chains $(NETSIM_TILE_CHAINS) $(NETSIM_REFUSE) "chain cut")

netsim-case-top-lockup: $(NETSIM_LVT_CELLS)
	$(call netsim_inputs,$(NETSIM_TOP_INPUTS))
	mkdir -p $(NETSIM_CASES)/top_lockup
	python3 tests/cases/scan_chain_fault.py bypass --netlist $(NETSIM_TOP_NETLIST) --out $(NETSIM_CASES)/top_lockup/smc_top.v
	$(call netsim_chain_table,$(NETSIM_CASES)/top_lockup,$(NETSIM_CASES)/top_lockup/smc_top.v,$(NETSIM_TOP_ORDER))
	$(call netsim_scan,smc_top,$(NETSIM_TILE_NETLIST) $(NETSIM_CASES)/top_lockup/smc_top.v,$(NETSIM_CASES)/top_lockup,--chains $(NETSIM_TOP_CHAINS) $(NETSIM_REFUSE) "lockup latch bypassed")

netsim-case-tile-reset: $(NETSIM_LVT_CELLS)
	$(call netsim_inputs,$(NETSIM_TILE_INPUTS))
	mkdir -p $(NETSIM_CASES)/tile_reset
	python3 tests/cases/reset_removed.py --netlist $(NETSIM_TILE_NETLIST) --flop 'u_return_queue.count_q[0]' --reset-flop reset_n \
	  --out $(NETSIM_CASES)/tile_reset/smc_tile.v
	$(call netsim_reset,smc_tile,$(NETSIM_CASES)/tile_reset/smc_tile.v,$(NETSIM_CASES)/tile_reset,$(NETSIM_REFUSE) "tile reset removed")

netsim-case-top-reset: $(NETSIM_LVT_CELLS)
	$(call netsim_inputs,$(NETSIM_TOP_INPUTS))
	mkdir -p $(NETSIM_CASES)/top_reset
	python3 tests/cases/reset_removed.py --netlist $(NETSIM_TOP_NETLIST) --flop u_bist_ctrl.testing --reset-flop core_reset_n \
	  --out $(NETSIM_CASES)/top_reset/smc_top.v
	$(call netsim_reset,smc_top,$(NETSIM_TILE_NETLIST) $(NETSIM_CASES)/top_reset/smc_top.v,$(NETSIM_CASES)/top_reset,$(NETSIM_REFUSE) "top reset removed")

# The TAP cases must fail exactly the checks that they name.
netsim-case-top-idcode: $(NETSIM_LVT_CELLS)
	$(call netsim_inputs,$(NETSIM_TOP_INPUTS))
	$(call netsim_tap,idcode,tests/cases/smc_top_idcode_wrong.f,$(NETSIM_TILE_NETLIST) $(NETSIM_TOP_NETLIST),$(NETSIM_CASES)/top_idcode,\
	  --expect $(NETSIM_IDCODE_CHECKS) --failing idcode-trst idcode-tms-reset idcode-selected $(NETSIM_REFUSE) "IDCODE expected wrong")

netsim-case-top-ir-cut: $(NETSIM_LVT_CELLS)
	$(call netsim_inputs,$(NETSIM_TOP_INPUTS))
	mkdir -p $(NETSIM_CASES)/top_ir_cut
	python3 tests/cases/pin_tied.py --netlist $(NETSIM_TOP_NETLIST) --cell 'u_tap.ir[3]' --pin D --value 0 --out $(NETSIM_CASES)/top_ir_cut/smc_top.v
	$(call netsim_tap,bist,tests/netlist/smc_top_bist.f,$(NETSIM_TILE_NETLIST) $(NETSIM_CASES)/top_ir_cut/smc_top.v,$(NETSIM_CASES)/top_ir_cut,\
	  --expect $(NETSIM_BIST_CHECKS) --failing status-reset done $(NETSIM_BIST_BANKS) $(NETSIM_REFUSE) "TAP instruction bit 3 cut")

netsim-case-top-bank-stuck: $(NETSIM_LVT_CELLS)
	$(call netsim_inputs,$(NETSIM_TOP_INPUTS))
	$(call netsim_tap,bist,tests/cases/smc_top_bist_stuck.f,$(NETSIM_TILE_NETLIST) $(NETSIM_TOP_NETLIST),$(NETSIM_CASES)/top_bank_stuck,\
	  --expect $(NETSIM_BIST_CHECKS) --failing bank-5 $(NETSIM_REFUSE) "bank 5 cell stuck at 1")
