# Tool command lines of the flow, included by the Makefile

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Versions go into every stage's input sum, so a new tool release redoes the flow.
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null)
LAYOUT_VERSION := $(shell $(LAYOUT_TOOL) --version 2>/dev/null)

LAYOUT_FLAGS := -exit -no_init -no_splash -threads $(THREADS)

# Synthesis of level $(1) into $(2)
define run_synth
	@mkdir -p $(2) $(BUILD)/$(1)/logs
	@echo "synthesis of $(1)"
	@env $(call level_env,$(1)) SYNTH_DIR=$(2) THREADS=$(THREADS) \
	  $(SYNTH_TOOL) tools/synth.tcl > $(BUILD)/$(1)/logs/synth.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/logs/synth.log; exit 1; }
	@grep -h "FLOW-040" $(BUILD)/$(1)/logs/synth.log || true
endef

# Layout stage $(2) of level $(1), from checkpoint $(3) to $(4), by script $(5)
define run_layout
	@mkdir -p $(dir $(4)) $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "$(2) of $(1)"
	@rm -f $(4).partial
	@env $(call level_env,$(1)) $(EXTRA_ENV) STAGE_INPUT=$(3) STAGE_OUTPUT=$(4).partial REPORT_DIR=$(BUILD)/$(1)/reports \
	  $(LAYOUT_TOOL) $(LAYOUT_FLAGS) $(5) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { grep -E "^(check|Error|\[ERROR)" $(BUILD)/$(1)/logs/$(2).log | tail -30; exit 1; }
	@mv $(4).partial $(4)
endef

# Script $(3) on level $(1) with checkpoint $(2), and the settings $(4)
define run_on_layout
	env $(call level_env,$(1)) STAGE_INPUT=$(2) REPORT_DIR=$(BUILD)/$(1)/reports $(4) \
	  $(LAYOUT_TOOL) $(LAYOUT_FLAGS) $(3)
endef

# Picture of a DEF: the open tools draw it
define run_picture
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(2) IMAGE_FILE=$(3) LEF_FILES="$(TECH_LEF) $(CELL_LEF) $($(4)_MACRO_LEFS)" \
	  openroad -exit -no_init -no_splash -threads $(THREADS) $(1) > $(dir $(3))picture.log 2>&1
endef
