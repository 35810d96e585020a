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

# Timing session of script $(1) with the settings $(2), on no checkpoint
define run_timing
	env $(2) $(LAYOUT_TOOL) $(LAYOUT_FLAGS) $(1)
endef

# Picture of a DEF: the open tools draw it
define run_picture
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(2) IMAGE_FILE=$(3) LEF_FILES="$(TECH_LEF) $(CELL_LEF) $($(4)_MACRO_LEFS)" \
	  openroad -exit -no_init -no_splash -threads $(THREADS) $(1) > $(dir $(3))picture.log 2>&1
endef

# GDS of level $(3) from DEF $(2) by script $(1), with the cell layouts $(5), into $(4): the open
# tools stream it
define run_gds_merge
	klayout -b -r $(1) -rd def_file=$(2) -rd gds_file=$(4) -rd top_cell=$(3) -rd layer_map=$(LAYER_MAP) \
	  -rd lef_files="$(TECH_LEF) $(CELL_LEF) $($(3)_MACRO_LEFS)" -rd cell_gds="$(5)"
endef

# Equivalence
# The reference is the level's RTL as one flat module of word-level cells, without the outputs
# that only the flow drives. The checker refuses paths through a link and inputs in its working
# folder, so it runs in the real folder and reads everything from in/ below it.
EQUIV_JOB := tools/equiv.yaml

comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = [$(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))]

# Reference of level $(1) in folder $(2), without the outputs $(3)
define run_equiv_reference
	@mkdir -p $(2)/in
	@echo "equivalence reference of $(1)"
	@$(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(LIB_SLOW) $($(1)_MACRO_LIBS),--lib $(lib)) \
	  $(foreach box,$($(1)_BLACKBOXES),--blackbox $(box)) $(foreach port,$(3),--remove-port $(port)) \
	  --findings $(2)/reference.findings -o $(2)/in/reference.v $($(1)_RTL) > $(2)/reference.log 2>&1 \
	  || { tail -20 $(2)/reference.log; exit 1; }
endef

# Check of netlist $(2)/in/$(3).v of level $(1) against the reference. It passes when the verdict
# is $(4), which is equivalent, or different for a netlist damaged on purpose. Exit 0 is a proof
# and 1 a difference, while 2 (no answer within the budget) and every other code fail.
define run_equiv
	@echo "equivalence of $(3) with the RTL of $(1)"
	@rm -f $(2)/$(3).out $(2)/$(3).exit
	@sed -e "s|@NETLIST@|$(3)|g" -e "s|@TOP@|$(1)|g" \
	  -e "s|@LIBERTY@|$(call yaml_list,$(LIB_SLOW) $($(1)_MACRO_LIBS))|" \
	  -e "s|@CLOCKS@|$(call yaml_list,$($(1)_CLOCKS))|" \
	  -e "s|@CONSTANTS@|$(subst =,: ,$(subst $(space),$(comma)$(space),$(strip $($(1)_TEST_HOLD))))|" \
	  -e "s|@CLOCK_RULE@|$(if $(word 2,$($(1)_CLOCKS)),control_rule: off)|" \
	  -e "s|@HINTS@|$$(realpath $(BUILD)/$(1)/synth/stages)|" \
	  -e "s|@THREADS@|$(THREADS)|" -e "s|@WALL_SECONDS@|$(EQUIV_WALL_SECONDS)|" \
	  $(EQUIV_JOB) > $(2)/$(3).yaml
	@cd "$$(realpath $(2))" && { $(EQUIV_TOOL) --config $(3).yaml > $(3).out 2>&1; echo $$? > $(3).exit; }
	@grep -h -E "suspect:|Verdict:" $(2)/$(3).out | sed -e "s/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //" | cut -c1-300 || true
	@case $$(cat $(2)/$(3).exit) in 0) verdict=equivalent;; 1) verdict=different;; 2) verdict="no answer";; \
	  *) verdict="not run (exit $$(cat $(2)/$(3).exit))";; esac; \
	  if [ "$$verdict" != "$(4)" ]; then \
	    echo "equivalence of $(3): $$verdict, expected $(4)"; grep -v "^\s*$$" $(2)/$(3).out | tail -20 | cut -c1-400; exit 1; \
	  fi; echo "equivalence of $(3): $$verdict, as expected"
endef

# Netlist simulation
# Four states from X, with the kit's cell models and the SRAM's functional model, and without
# specify blocks, so every cell is zero-delay. With this simulator no bit is lost behind a
# zero-delay clock tree: every chain shifts in exactly its length.
NETLIST_SIM_FLAGS := sim -nospecify +define+FUNCTIONAL --threads $(THREADS) --seed 1

# Testbench top $(1) from the files $(2), with the include folders $(3)
run_netlist_sim = $(SIM_TOOL) $(NETLIST_SIM_FLAGS) $(foreach folder,$(3),+incdir+$(folder)) --top $(1) $(2)
