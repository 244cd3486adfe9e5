# views of both routed levels for the chip's integration, from the final databases
HANDOFF := build/handoff
HANDOFF_TILE := $(HANDOFF)/smc_tile
HANDOFF_TOP := $(HANDOFF)/smc_top
TILE_MODES := func shift capture
TOP_MODES := func shift capture bist

HANDOFF_TILE_FILES := $(addprefix $(HANDOFF_TILE)/,smc_tile.gds smc_tile.lef smc_tile_ss.lib smc_tile_tt.lib smc_tile_ff.lib \
  smc_tile.v smc_tile_ss.spef smc_tile_ff.spef $(TILE_MODES:%=smc_tile_%.sdc) sdc_check.log scan_chains.tsv)
HANDOFF_TOP_FILES := $(addprefix $(HANDOFF_TOP)/,smc_top.gds smc_top.lef smc_top_ss.lib smc_top_tt.lib smc_top_ff.lib \
  smc_top.v smc_top_ss.spef smc_top_ff.spef $(TOP_MODES:%=smc_top_%.sdc) sdc_check.log scan_chains.tsv \
  registers.tsv tile_clock_latency.rpt)

.PHONY: handoff handoff-selftest
handoff: $(HANDOFF_TILE_FILES) $(HANDOFF_TOP_FILES)
	@ls -l $^

define handoff_copy
	mkdir -p $(dir $@)
	cp $< $@
endef

# the flow's own streams, netlists and views
$(HANDOFF_TILE)/smc_tile.gds: $(TILE)/6_final.gds ; $(handoff_copy)
$(HANDOFF_TILE)/smc_tile.v: $(TILE)/6_final.v ; $(handoff_copy)
$(HANDOFF_TILE)/smc_tile.lef: $(TILE)/views/smc_tile.lef ; $(handoff_copy)
$(HANDOFF_TILE)/smc_tile_%.lib: $(TILE)/views/smc_tile_%.lib ; $(handoff_copy)
$(HANDOFF_TILE)/smc_tile_%.spef: $(TILE)/views/smc_tile_%.spef ; $(handoff_copy)
$(HANDOFF_TILE)/scan_chains.tsv: flow/smc_tile/scan_chains.tsv ; $(handoff_copy)

$(HANDOFF_TOP)/smc_top.gds: $(TOP)/6_final.gds ; $(handoff_copy)
$(HANDOFF_TOP)/smc_top.v: $(TOP)/6_final.v ; $(handoff_copy)
$(HANDOFF_TOP)/smc_top.lef: $(TOP)/views/smc_top.lef ; $(handoff_copy)
$(HANDOFF_TOP)/smc_top_%.lib: $(TOP)/views/smc_top_%.lib ; $(handoff_copy)
$(HANDOFF_TOP)/scan_chains.tsv: flow/smc_top/scan_chains.tsv ; $(handoff_copy)

# the kit has one set of extraction rules, so both corners take the final extraction
$(HANDOFF_TOP)/smc_top_ss.spef $(HANDOFF_TOP)/smc_top_ff.spef: $(TOP)/6_final.spef ; $(handoff_copy)

$(HANDOFF_TOP)/tile_clock_latency.rpt: $(TOP)/views/smc_top_ss.tiles $(TOP)/views/smc_top_tt.tiles $(TOP)/views/smc_top_ff.tiles
	mkdir -p $(dir $@)
	{ echo "# clock arrival at each tile's core_clk pin, from $(TOP)/6_final.odb, written by make handoff on $$(date -u +%F)"; \
	  head -1 $<; $(foreach file,$^,tail -n +2 $(file);) } > $@

$(HANDOFF_TOP)/registers.tsv: doc/interface.rst rtl/top/smc_axi_regs.sv rtl/top/smc_tap.sv scripts/register_map.py
	mkdir -p $(dir $@)
	python3 scripts/register_map.py doc/interface.rst rtl/top/smc_axi_regs.sv rtl/top/smc_tap.sv > $@

# Each mode's constraints as one file that reads alone: written in a session
# with the committed constraints on the final database and its extraction,
# then read by themselves in a fresh session on the final netlist, where
# the worst slack must come out the same.
HANDOFF_TOP_LIBS := $(RAM_LIB) $(abspath $(TILE)/views)/smc_tile_%.lib
HANDOFF_TOP_LEFS := $(RAM_LEF) $(abspath $(TILE)/views/smc_tile.lef)

# $(1) level, $(2) role, $(3) database or netlist, $(4) SDC read, $(5) SDC written, $(6) output prefix,
# $(7) parasitics, $(8) macro libraries (% for the corner), $(9) macro LEFs
define handoff_session
	$(call layout_session,flow/common/handoff.tcl,$(6).log,HANDOFF_DESIGN=$(1) HANDOFF_ROLE=$(2) \
	  HANDOFF_SOURCE=$(abspath $(3)) HANDOFF_SDC=$(abspath $(4)) HANDOFF_SDC_OUT=$(if $(5),$(abspath $(5))) \
	  HANDOFF_SLACK=$(abspath $(6)).slack HANDOFF_SPEF=$(abspath $(7)) HANDOFF_LIBS="$(8)" HANDOFF_LEFS="$(9)")
endef

$(HANDOFF_TILE)/smc_tile_%.sdc $(HANDOFF_TILE)/check/%.committed.slack: $(TILE)/6_final.odb $(TILE)/6_final.spef \
    constraints/smc_tile/%.sdc $(addprefix constraints/smc_tile/,clocks.sdc ports.sdc) flow/common/handoff.tcl
	$(call handoff_session,smc_tile,committed,$<,constraints/smc_tile/$*.sdc,$(HANDOFF_TILE)/smc_tile_$*.sdc,$(HANDOFF_TILE)/check/$*.committed,$(TILE)/6_final.spef,,)

$(HANDOFF_TILE)/check/%.handoff.slack: $(HANDOFF_TILE)/smc_tile_%.sdc $(TILE)/6_final.v $(TILE)/6_final.spef flow/common/handoff.tcl
	$(call handoff_session,smc_tile,handoff,$(TILE)/6_final.v,$<,,$(HANDOFF_TILE)/check/$*.handoff,$(TILE)/6_final.spef,,)

$(HANDOFF_TOP)/smc_top_%.sdc $(HANDOFF_TOP)/check/%.committed.slack: $(TOP)/6_final.odb $(TOP)/6_final.spef $(TILE_VIEWS) \
    constraints/smc_top/%.sdc $(addprefix constraints/smc_top/,clocks.sdc ports.sdc crossings.sdc) flow/common/handoff.tcl
	$(call handoff_session,smc_top,committed,$<,constraints/smc_top/$*.sdc,$(HANDOFF_TOP)/smc_top_$*.sdc,$(HANDOFF_TOP)/check/$*.committed,$(TOP)/6_final.spef,$(HANDOFF_TOP_LIBS),)

$(HANDOFF_TOP)/check/%.handoff.slack: $(HANDOFF_TOP)/smc_top_%.sdc $(TOP)/6_final.v $(TOP)/6_final.spef $(TILE_VIEWS) flow/common/handoff.tcl
	$(call handoff_session,smc_top,handoff,$(TOP)/6_final.v,$<,,$(HANDOFF_TOP)/check/$*.handoff,$(TOP)/6_final.spef,$(HANDOFF_TOP_LIBS),$(HANDOFF_TOP_LEFS))

# every mode's comparison, kept beside a failing log for reading
define handoff_sdc_check
	python3 scripts/check_handoff_sdc.py $(foreach mode,$(1),$(mode) $(dir $@)check/$(mode).committed $(dir $@)check/$(mode).handoff) \
	  > $@.new || (cat $@.new; false)
	mv $@.new $@
	cat $@
endef

$(HANDOFF_TILE)/sdc_check.log: $(foreach mode,$(TILE_MODES),$(HANDOFF_TILE)/check/$(mode).committed.slack $(HANDOFF_TILE)/check/$(mode).handoff.slack) \
    scripts/check_handoff_sdc.py
	$(call handoff_sdc_check,$(TILE_MODES))

$(HANDOFF_TOP)/sdc_check.log: $(foreach mode,$(TOP_MODES),$(HANDOFF_TOP)/check/$(mode).committed.slack $(HANDOFF_TOP)/check/$(mode).handoff.slack) \
    scripts/check_handoff_sdc.py
	$(call handoff_sdc_check,$(TOP_MODES))

# The SDC check must refuse a functional SDC whose port budgets have lost
# their reference pins, as if written before the tree, and the register map
# an RTL whose STATUS address has moved.
HANDOFF_SELFTEST := $(HANDOFF)/selftest
handoff-selftest: $(HANDOFF_TOP)/smc_top_func.sdc $(HANDOFF_TOP)/check/func.committed.slack $(TOP)/6_final.v $(TOP)/6_final.spef
	mkdir -p $(HANDOFF_SELFTEST)
	sed -E 's/ -reference_pin \[get_pins \{[^}]*\}\]//' $(HANDOFF_TOP)/smc_top_func.sdc > $(HANDOFF_SELFTEST)/smc_top_func.sdc
	grep -q reference_pin $(HANDOFF_TOP)/smc_top_func.sdc && ! grep -q reference_pin $(HANDOFF_SELFTEST)/smc_top_func.sdc
	$(call handoff_session,smc_top,handoff,$(TOP)/6_final.v,$(HANDOFF_SELFTEST)/smc_top_func.sdc,,$(HANDOFF_SELFTEST)/func.handoff,$(TOP)/6_final.spef,$(HANDOFF_TOP_LIBS),$(HANDOFF_TOP_LEFS))
	! python3 scripts/check_handoff_sdc.py func $(HANDOFF_TOP)/check/func.committed $(HANDOFF_SELFTEST)/func.handoff
	sed "s/ADDR_STATUS = 10'h002/ADDR_STATUS = 10'h003/" rtl/top/smc_axi_regs.sv > $(HANDOFF_SELFTEST)/smc_axi_regs.sv
	grep -q "ADDR_STATUS = 10'h003" $(HANDOFF_SELFTEST)/smc_axi_regs.sv
	! python3 scripts/register_map.py doc/interface.rst $(HANDOFF_SELFTEST)/smc_axi_regs.sv rtl/top/smc_tap.sv > /dev/null
