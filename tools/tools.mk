SYNTHESIS := gatesyn
LAYOUT := laypnr -threads $(THREADS) -no_splash -exit
OPEN_LAYOUT := openroad -threads $(THREADS) -no_splash -exit

export PLATFORM_DIR CELL_FLAVOURS
export FLOW_THREADS := $(THREADS)

# $(1) top, $(2) sources, $(3) SDC, $(4) libraries, $(5) cells barred, $(6) black boxes
define synthesize
	mkdir -p $(dir $@)
	SYNTH_TOP=$(1) SYNTH_OUT=$(abspath $(dir $@)) SYNTH_FILES="$(abspath $(2))" SYNTH_SDC=$(abspath $(3)) \
	SYNTH_SDC_DIR=$(SDC_HELPER_DIR) SYNTH_LIBS="$(4)" SYNTH_LEFS="" SYNTH_DONT_USE="$(5)" SYNTH_BLACKBOXES="$(6)" \
	SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_THREADS=$(THREADS) \
	$(SYNTHESIS) tools/synth.tcl > $(dir $@)synth.log 2>&1 || (tail -20 $(dir $@)synth.log; false)
	grep -E 'FLOW-040|FLOW-042' $(dir $@)synth.log || true
endef

# $(1) block, $(2) stage script, $(3) log name, $(4) SDC
define layout
	mkdir -p $(BUILD)/$(1)/logs
	BLOCK_BUILD=$(abspath $(BUILD)/$(1)) BLOCK_SDC=$(abspath $(4)) DONT_USE_CELLS="$(DONT_USE_CELLS) $(DONT_USE_$(1))" \
	LAYOUT_HOOKS=$(abspath tools/layout_hooks.tcl) \
	$(LAYOUT) -log $(BUILD)/$(1)/logs/$(3).log flow/$(1)/$(2).tcl > /dev/null 2>&1 \
	  || (tail -30 $(BUILD)/$(1)/logs/$(3).log; false)
endef

# $(1) block, $(2) stage script, $(3) corner, $(4) SDC, $(5) stage of the database
define layout_view
	mkdir -p $(BUILD)/$(1)/logs
	BLOCK_BUILD=$(abspath $(BUILD)/$(1)) BLOCK_SDC=$(abspath $(4)) DONT_USE_CELLS="$(DONT_USE_CELLS) $(DONT_USE_$(1))" \
	FLOW_CORNER=$(3) VIEW_STAGE=$(5) \
	$(LAYOUT) -log $(BUILD)/$(1)/logs/views_$(3).log flow/$(1)/$(2).tcl > /dev/null 2>&1 \
	  || (tail -30 $(BUILD)/$(1)/logs/views_$(3).log; false)
endef

# $(1) script, $(2) log, $(3) the script's inputs, for timing sessions on a finished layout
define layout_session
	mkdir -p $(dir $(2))
	DONT_USE_CELLS="$(DONT_USE_CELLS)" $(3) \
	$(LAYOUT) -log $(2) $(1) > /dev/null 2>&1 || (tail -30 $(2); false)
endef

# pictures and the floorplan check run in the open tools
define picture
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) PICTURE_LEFS="$(abspath $(1))" QT_QPA_PLATFORM=offscreen \
	$(OPEN_LAYOUT) flow/common/picture.tcl > $(@:.png=.picture.log) 2>&1 || (tail -20 $(@:.png=.picture.log); false)
endef

define floorplan_check
	CHECK_BLOCK=$(1) CHECK_DEF=$(abspath $(2)) CHECK_LEFS="$(abspath $(3))" CHECK_CHAINS=$(4) \
	$(OPEN_LAYOUT) scripts/check_floorplan.tcl
endef

# $(1) script under tests/cases, $(2) good DEF, $(3) bad DEF written, $(4) LEFs
define mutate
	mkdir -p $(dir $(3))
	MUTATE_IN=$(abspath $(2)) MUTATE_OUT=$(abspath $(3)) MUTATE_LEFS="$(abspath $(4))" \
	$(OPEN_LAYOUT) $(1) > $(3).log 2>&1 || (tail -20 $(3).log; false)
endef
