# Deframer build: synthesis, layout and checks of the carrier partition and the top

SHELL := /bin/bash
BUILD := build
THREADS := 4

include tools/flow.mk

.PHONY: all carrier top ci clean FORCE
.DELETE_ON_ERROR:

all: carrier

# Kit
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
LIB_SLOW := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LAYER_RC := $(PLATFORM)/setRC.tcl
SRAM := RM_IHPSG13_1P_2048x64_c2_bm_bist
SRAM_LEF := $(PLATFORM)/lef/$(SRAM).lef
SRAM_LIB_SLOW := $(PLATFORM)/lib/$(SRAM)_slow_1p08V_125C.lib

# Cells that synthesis leaves alone: scan flops come from the scan swap, clock gates only from the
# RTL's wrapper, delay cells from hold repair.
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* \
  sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_dl*
CLOCK_GATE_CELLS := *u_icg

# Levels
RTL := rtl/dfr_pkg.sv $(filter-out rtl/dfr_pkg.sv,$(sort $(wildcard rtl/*.sv)))

dfr_carrier_RTL := $(RTL)
dfr_carrier_SDC := constraints/dfr_carrier/func.sdc
dfr_carrier_SDC_ALL := $(sort $(wildcard constraints/dfr_carrier/*.sdc))
dfr_carrier_RESETS := rst_n
dfr_carrier_BLACKBOXES :=
dfr_carrier_MACRO_LEFS := $(SRAM_LEF)
dfr_carrier_MACRO_LIBS := $(SRAM_LIB_SLOW)

dfr_top_RTL := $(RTL)
dfr_top_SDC := constraints/dfr_top/func.sdc
dfr_top_SDC_ALL := $(sort $(wildcard constraints/dfr_top/*.sdc))
dfr_top_RESETS := rst_n hresetn trst_n
dfr_top_BLACKBOXES := dfr_carrier
dfr_top_MACRO_LEFS := $(BUILD)/dfr_carrier/views/dfr_carrier.lef
dfr_top_MACRO_LIBS := $(BUILD)/dfr_carrier/views/dfr_carrier_slow.lib

# Environment of every step on level $(1)
level_env = DESIGN_TOP=$(1) LEVEL_DIR=flow/$(1) FLOW_DIR=flow THREADS=$(THREADS) \
  TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) LIB_SLOW=$(LIB_SLOW) LAYER_RC=$(LAYER_RC) \
  MACRO_LEFS="$($(1)_MACRO_LEFS)" MACRO_LIBS_SLOW="$($(1)_MACRO_LIBS)" SDC_FILE=$($(1)_SDC) \
  LIB_FILES="$(LIB_SLOW) $($(1)_MACRO_LIBS)" \
  RTL_FILES="$($(1)_RTL)" RESETS="$($(1)_RESETS)" BLACKBOXES="$($(1)_BLACKBOXES)" \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" CLOCK_GATE_CELLS="$(CLOCK_GATE_CELLS)"

# Input sums
# A step is redone when the content of its inputs changes: each stamp holds a sum over its
# inputs and the tool's version, and is rewritten only when that sum changes.
define input_sum
	@mkdir -p $(dir $(1))
	@{ echo "$(3)"; sha256sum $(2); } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# Synthesis
define synth_rules
$(BUILD)/$(1)/stamps/synth.sum: FORCE
	$$(call input_sum,$$@,$$($(1)_RTL) $$($(1)_SDC_ALL) $$($(1)_MACRO_LIBS) tools/synth.tcl tools/flow.mk,$$(SYNTH_VERSION) $$(THREADS) $$(call level_env,$(1)))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/stamps/synth.sum
	$$(call run_synth,$(1),$(BUILD)/$(1)/synth)

$(1)-synth: $(BUILD)/$(1)/synth/$(1).v
.PHONY: $(1)-synth
endef

# Layout stages, each from the checkpoint before it
LAYOUT_STAGES := floorplan scan_swap power_grid global_place scan_stitch detail_place
FLOW_COMMON := flow/open.tcl flow/checks.tcl flow/report.tcl

stage_script = $(firstword $(wildcard flow/$(1)/$(2).tcl) flow/$(2).tcl)
checkpoint = $(BUILD)/$(1)/layout/$(2).odb

define layout_rules
$(BUILD)/$(1)/stamps/$(2).sum: $(3) FORCE
	$$(call input_sum,$$@,$(3) $$(call stage_script,$(1),$(2)) $$(FLOW_COMMON) flow/$(1)/settings.tcl $$($(1)_SDC_ALL) tools/flow.mk,$$(LAYOUT_VERSION) $$(THREADS) $$(call level_env,$(1)) $$(EXTRA_ENV))

$(call checkpoint,$(1),$(2)): $(BUILD)/$(1)/stamps/$(2).sum
	$$(call run_layout,$(1),$(2),$(3),$$@,$$(call stage_script,$(1),$(2)))

$(1)-$(2): $(call checkpoint,$(1),$(2))
.PHONY: $(1)-$(2)
endef

$(foreach level,dfr_carrier dfr_top,$(eval $(call synth_rules,$(level))))

# The top is synthesized against the partition's timing view.
$(BUILD)/dfr_top/stamps/synth.sum: $(BUILD)/dfr_carrier/views/dfr_carrier_slow.lib $(BUILD)/dfr_carrier/views/dfr_carrier.lef

$(eval $(call layout_rules,dfr_carrier,floorplan,$(BUILD)/dfr_carrier/synth/dfr_carrier.v))
$(eval $(call layout_rules,dfr_carrier,scan_swap,$(call checkpoint,dfr_carrier,floorplan)))
$(eval $(call layout_rules,dfr_carrier,power_grid,$(call checkpoint,dfr_carrier,scan_swap)))
$(eval $(call layout_rules,dfr_carrier,global_place,$(call checkpoint,dfr_carrier,power_grid)))
$(eval $(call layout_rules,dfr_carrier,scan_stitch,$(call checkpoint,dfr_carrier,global_place)))
$(eval $(call layout_rules,dfr_carrier,detail_place,$(call checkpoint,dfr_carrier,scan_stitch)))
$(eval $(call layout_rules,dfr_carrier,clock_tree,$(call checkpoint,dfr_carrier,detail_place)))

# From the clock tree on, stages read the fast corner too, for hold.
$(call checkpoint,dfr_carrier,clock_tree) $(BUILD)/dfr_carrier/stamps/clock_tree.sum: private EXTRA_ENV = FAST_LIB_FILES="$(LIB_fast) $(SRAM_LIB_fast)"

# Placed partition: DEF for early sign-off and a picture
CARRIER_PLACED := $(BUILD)/dfr_carrier/layout/detail_place

$(CARRIER_PLACED).def: $(CARRIER_PLACED).odb
	@$(call run_on_layout,dfr_carrier,$<,flow/export_def.tcl,DEF_FILE=$@) > $(BUILD)/dfr_carrier/logs/export_def.log 2>&1

$(BUILD)/dfr_carrier/placed.png: $(CARRIER_PLACED).def flow/picture.tcl
	@$(call run_picture,flow/picture.tcl,$<,$@,dfr_carrier)

carrier: $(CARRIER_PLACED).def $(BUILD)/dfr_carrier/placed.png

# Floorplan and scan targets on the placed partition
.PHONY: check-floorplan test-check-floorplan
check-floorplan: $(CARRIER_PLACED).odb
	@$(call run_on_layout,dfr_carrier,$<,scripts/check_floorplan.tcl) > $(BUILD)/dfr_carrier/reports/check_floorplan.txt 2>&1 \
	  || { grep -E "^(PASS|FAIL|Error)" $(BUILD)/dfr_carrier/reports/check_floorplan.txt; exit 1; }
	@grep -E "^(PASS|FAIL)" $(BUILD)/dfr_carrier/reports/check_floorplan.txt

# The check must fail on a partition whose lower-left bank faces away from the band.
CHECK_CASE := $(BUILD)/dfr_carrier/tests/flipped_bank
test-check-floorplan: $(CARRIER_PLACED).odb
	@mkdir -p $(dir $(CHECK_CASE))
	@$(call run_on_layout,dfr_carrier,$<,tests/cases/check_floorplan/flip_bank.tcl,CASE_OUTPUT=$(CHECK_CASE).odb) > $(CHECK_CASE).log 2>&1
	@if $(call run_on_layout,dfr_carrier,$(CHECK_CASE).odb,scripts/check_floorplan.tcl) > $(CHECK_CASE).txt 2>&1; then \
	  echo "check_floorplan passed a flipped bank"; exit 1; fi
	@grep -q "^FAIL macro_orientation" $(CHECK_CASE).txt || { echo "check_floorplan failed for another reason"; cat $(CHECK_CASE).txt; exit 1; }
	@grep "^FAIL" $(CHECK_CASE).txt
	@echo "check_floorplan rejects the flipped bank"

# Timing views of the placed partition for the top, one corner a session
CORNERS := slow typ fast
LIB_slow := $(LIB_SLOW)
LIB_typ := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
LIB_fast := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_LIB_slow := $(SRAM_LIB_SLOW)
SRAM_LIB_typ := $(PLATFORM)/lib/$(SRAM)_typ_1p20V_25C.lib
SRAM_LIB_fast := $(PLATFORM)/lib/$(SRAM)_fast_1p32V_m55C.lib
CARRIER_VIEWS := $(BUILD)/dfr_carrier/views

$(CARRIER_VIEWS)/dfr_carrier_%.lib: $(CARRIER_PLACED).odb flow/views.tcl
	@mkdir -p $(@D)
	@$(call run_on_layout,dfr_carrier,$<,flow/views.tcl,LIB_FILES="$(LIB_$*) $(SRAM_LIB_$*)" VIEW_LIB=$@ $(if $(filter slow,$*),VIEW_LEF=$(CARRIER_VIEWS)/dfr_carrier.lef)) \
	  > $(BUILD)/dfr_carrier/logs/views_$*.log 2>&1 || { tail -20 $(BUILD)/dfr_carrier/logs/views_$*.log; exit 1; }

$(CARRIER_VIEWS)/dfr_carrier.lef: $(CARRIER_VIEWS)/dfr_carrier_slow.lib

carrier-views: $(foreach corner,$(CORNERS),$(CARRIER_VIEWS)/dfr_carrier_$(corner).lib) $(CARRIER_VIEWS)/dfr_carrier.lef
.PHONY: carrier-views

# Continuous integration
# Sign-off's lock, design and bench checks on both levels, the partition's flow with its checks,
# the floorplan and scan targets, and early sign-off of both levels.
.PHONY: ci ci-signoff ci-early
ci: ci-signoff carrier check-floorplan test-check-floorplan ci-early

ci-signoff:
	signoff run signoff/dfr_carrier.toml --only lock,design,bench
	signoff run signoff/dfr_top.toml --only lock,design,bench

ci-early: $(CARRIER_PLACED).def dfr_top-synth
	signoff run signoff/dfr_carrier.toml --early $(CARRIER_PLACED).def
	signoff run signoff/dfr_top.toml --early $(BUILD)/dfr_top/synth/dfr_top.v

FORCE:

clean:
	rm -rf $(BUILD)/dfr_carrier $(BUILD)/dfr_top
