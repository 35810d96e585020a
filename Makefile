# Deframer build: synthesis, layout and checks of the carrier partition and the top

SHELL := /bin/bash
BUILD := build
THREADS := 4
# Side by side in CI: the partition's function checks and the top's, whose mutants are the longest step
CI_CARRIER_THREADS := 4
CI_TOP_THREADS := 8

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
EXTRACTION_RULES := $(PLATFORM)/rcx_patterns.rules
LAYER_MAP := $(PLATFORM)/sg13g2.map
CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(SRAM).gds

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
dfr_carrier_MACRO_CHAINS :=

dfr_top_RTL := $(RTL)
dfr_top_SDC := constraints/dfr_top/func.sdc
dfr_top_SDC_ALL := $(sort $(wildcard constraints/dfr_top/*.sdc))
dfr_top_RESETS := rst_n hresetn trst_n
dfr_top_BLACKBOXES := dfr_carrier
dfr_top_MACRO_LEFS := $(BUILD)/dfr_carrier/views/dfr_carrier.lef
dfr_top_MACRO_LIBS := $(BUILD)/dfr_carrier/views/dfr_carrier_slow.lib
dfr_top_MACRO_LIBS_FAST := $(BUILD)/dfr_carrier/views/dfr_carrier_fast.lib
dfr_top_MACRO_CHAINS := $(BUILD)/dfr_carrier/reports/scan_chains.txt

# Environment of every step on level $(1)
level_env = DESIGN_TOP=$(1) LEVEL_DIR=flow/$(1) FLOW_DIR=flow TOOL_HOOKS=tools/hooks.tcl THREADS=$(THREADS) \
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
FLOW_COMMON := flow/open.tcl flow/checks.tcl flow/report.tcl flow/modes.tcl tools/hooks.tcl

stage_script = $(firstword $(wildcard flow/$(1)/$(2).tcl) flow/$(2).tcl)
checkpoint = $(BUILD)/$(1)/layout/$(2).odb

# A stage's sum also reads the macros' views, so that a new partition abstract redoes the top.
define layout_rules
$(BUILD)/$(1)/stamps/$(2).sum: $(3) $($(1)_MACRO_LEFS) $($(1)_MACRO_LIBS) $($(1)_MACRO_LIBS_FAST) $($(1)_MACRO_CHAINS) FORCE
	$$(call input_sum,$$@,$(3) $$($(1)_MACRO_LEFS) $$($(1)_MACRO_LIBS) $$($(1)_MACRO_LIBS_FAST) $$($(1)_MACRO_CHAINS) $$(call stage_script,$(1),$(2)) $$(FLOW_COMMON) flow/$(1)/settings.tcl $$($(1)_SDC_ALL) tools/flow.mk,$$(LAYOUT_VERSION) $$(THREADS) $$(call level_env,$(1)) $$(EXTRA_ENV))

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
$(eval $(call layout_rules,dfr_carrier,global_route,$(call checkpoint,dfr_carrier,clock_tree)))
$(eval $(call layout_rules,dfr_carrier,antenna,$(call checkpoint,dfr_carrier,global_route)))
$(eval $(call layout_rules,dfr_carrier,detail_route,$(call checkpoint,dfr_carrier,antenna)))
$(eval $(call layout_rules,dfr_carrier,fill,$(call checkpoint,dfr_carrier,detail_route)))

# From the clock tree on, stages read the fast corner too, for hold, and the stages after it
# time the propagated clocks.
ROUTE_STAGES := global_route antenna detail_route fill
$(call checkpoint,dfr_carrier,clock_tree) $(BUILD)/dfr_carrier/stamps/clock_tree.sum: private EXTRA_ENV = FAST_LIB_FILES="$(LIB_fast) $(SRAM_LIB_fast)"
$(foreach stage,$(ROUTE_STAGES),$(call checkpoint,dfr_carrier,$(stage)) $(BUILD)/dfr_carrier/stamps/$(stage).sum): \
  private EXTRA_ENV = FAST_LIB_FILES="$(LIB_fast) $(SRAM_LIB_fast)" CLOCK_TREE_BUILT=1 EXTRACTION_RULES=$(EXTRACTION_RULES)

# Placed partition: DEF for early sign-off and a picture
CARRIER_PLACED := $(BUILD)/dfr_carrier/layout/detail_place

$(CARRIER_PLACED).def: $(CARRIER_PLACED).odb
	@$(call run_on_layout,dfr_carrier,$<,flow/export_def.tcl,DEF_FILE=$@) > $(BUILD)/dfr_carrier/logs/export_def.log 2>&1

$(BUILD)/dfr_carrier/placed.png: $(CARRIER_PLACED).def flow/picture.tcl
	@$(call run_picture,flow/picture.tcl,$<,$@,dfr_carrier)

carrier: $(CARRIER_PLACED).def $(BUILD)/dfr_carrier/placed.png

# Routed partition: DEF and netlist for sign-off and the top, its GDS and a picture
CARRIER_ROUTED := $(call checkpoint,dfr_carrier,fill)
CARRIER_FINAL := $(BUILD)/dfr_carrier/final

$(CARRIER_FINAL)/dfr_carrier.def: $(CARRIER_ROUTED) flow/export_final.tcl
	@mkdir -p $(@D)
	@$(call run_on_layout,dfr_carrier,$<,flow/export_final.tcl,DEF_FILE=$@ NETLIST_FILE=$(CARRIER_FINAL)/dfr_carrier.v) \
	  > $(BUILD)/dfr_carrier/logs/export_final.log 2>&1 || { tail -20 $(BUILD)/dfr_carrier/logs/export_final.log; exit 1; }

$(CARRIER_FINAL)/dfr_carrier.v: $(CARRIER_FINAL)/dfr_carrier.def

# SPICE netlist of the finished partition, from the kit's cell netlists, with the SRAM defined by
# its pins: the top's LVS compares the partitions' layout inside with it
SRAM_CDL := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/cdl/$(SRAM).cdl
CDL_MASTERS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl $(SRAM_CDL)
$(CARRIER_FINAL)/dfr_carrier.cdl: $(CARRIER_ROUTED) flow/write_cdl.tcl
	@mkdir -p $(@D)
	@$(call run_on_layout,dfr_carrier,$<,flow/write_cdl.tcl,CDL_FILE=$@ CDL_MASTERS="$(CDL_MASTERS)" CDL_BLACK_BOXES=$(SRAM)) \
	  > $(BUILD)/dfr_carrier/logs/write_cdl.log 2>&1 || { tail -20 $(BUILD)/dfr_carrier/logs/write_cdl.log; exit 1; }

$(CARRIER_FINAL)/dfr_carrier_unfilled.gds: $(CARRIER_FINAL)/dfr_carrier.def flow/gds_merge.py
	@$(call run_gds_merge,flow/gds_merge.py,$<,dfr_carrier,$@,$(CELL_GDS) $(SRAM_GDS)) \
	  > $(BUILD)/dfr_carrier/logs/gds_merge.log 2>&1 || { tail -20 $(BUILD)/dfr_carrier/logs/gds_merge.log; exit 1; }

# Activ and metal fill, in the GDS alone: sign-off and the top read the filled layout
$(CARRIER_FINAL)/dfr_carrier.gds: $(CARRIER_FINAL)/dfr_carrier_unfilled.gds flow/metal_fill.py
	@klayout -b -r flow/metal_fill.py -rd input=$< -rd output=$@ -rd plan=partition > $(BUILD)/dfr_carrier/logs/metal_fill.log 2>&1 \
	  || { tail -20 $(BUILD)/dfr_carrier/logs/metal_fill.log; exit 1; }

$(BUILD)/dfr_carrier/routed.png: $(CARRIER_FINAL)/dfr_carrier.def flow/routed_picture.tcl
	@$(call run_picture,flow/routed_picture.tcl,$<,$@,dfr_carrier)

.PHONY: carrier-final
carrier-final: $(CARRIER_FINAL)/dfr_carrier.def $(CARRIER_FINAL)/dfr_carrier.v $(CARRIER_FINAL)/dfr_carrier.gds \
  $(CARRIER_FINAL)/dfr_carrier.cdl $(BUILD)/dfr_carrier/routed.png

# Top level, with the four partitions as hardened macros
$(eval $(call layout_rules,dfr_top,floorplan,$(BUILD)/dfr_top/synth/dfr_top.v))
$(eval $(call layout_rules,dfr_top,scan_swap,$(call checkpoint,dfr_top,floorplan)))
$(eval $(call layout_rules,dfr_top,power_grid,$(call checkpoint,dfr_top,scan_swap)))
$(eval $(call layout_rules,dfr_top,global_place,$(call checkpoint,dfr_top,power_grid)))
$(eval $(call layout_rules,dfr_top,scan_stitch,$(call checkpoint,dfr_top,global_place)))
$(eval $(call layout_rules,dfr_top,detail_place,$(call checkpoint,dfr_top,scan_stitch)))

# The top's chains run on through the partitions' chains, whose lengths the stitch reads.
$(dfr_top_MACRO_CHAINS): $(call checkpoint,dfr_carrier,scan_stitch)
$(call checkpoint,dfr_top,scan_stitch) $(BUILD)/dfr_top/stamps/scan_stitch.sum: private EXTRA_ENV = PARTITION_SCAN_CHAINS=$(dfr_top_MACRO_CHAINS)

$(eval $(call layout_rules,dfr_top,clock_tree,$(call checkpoint,dfr_top,detail_place)))
$(eval $(call layout_rules,dfr_top,global_route,$(call checkpoint,dfr_top,clock_tree)))
$(eval $(call layout_rules,dfr_top,partition_diodes,$(call checkpoint,dfr_top,global_route)))
$(eval $(call layout_rules,dfr_top,antenna,$(call checkpoint,dfr_top,partition_diodes)))
$(eval $(call layout_rules,dfr_top,detail_route,$(call checkpoint,dfr_top,antenna)))
$(eval $(call layout_rules,dfr_top,antenna_eco,$(call checkpoint,dfr_top,detail_route)))
$(eval $(call layout_rules,dfr_top,fill,$(call checkpoint,dfr_top,antenna_eco)))

# The fast corner reads the partitions' fast views, as the partition reads the SRAM's.
TOP_ROUTE_STAGES := global_route partition_diodes antenna detail_route antenna_eco fill
$(call checkpoint,dfr_top,clock_tree) $(BUILD)/dfr_top/stamps/clock_tree.sum: private EXTRA_ENV = FAST_LIB_FILES="$(LIB_fast) $(dfr_top_MACRO_LIBS_FAST)"
$(foreach stage,$(TOP_ROUTE_STAGES),$(call checkpoint,dfr_top,$(stage)) $(BUILD)/dfr_top/stamps/$(stage).sum): \
  private EXTRA_ENV = FAST_LIB_FILES="$(LIB_fast) $(dfr_top_MACRO_LIBS_FAST)" CLOCK_TREE_BUILT=1 EXTRACTION_RULES=$(EXTRACTION_RULES)

# Placed top: DEF for early sign-off and a picture
TOP_PLACED := $(BUILD)/dfr_top/layout/detail_place

$(TOP_PLACED).def: $(TOP_PLACED).odb
	@$(call run_on_layout,dfr_top,$<,flow/export_def.tcl,DEF_FILE=$@) > $(BUILD)/dfr_top/logs/export_def.log 2>&1

$(BUILD)/dfr_top/placed.png: $(TOP_PLACED).def flow/dfr_top/picture.tcl
	@$(call run_picture,flow/dfr_top/picture.tcl,$<,$@,dfr_top)

top: $(TOP_PLACED).def $(BUILD)/dfr_top/placed.png

# Routed top: DEF and netlist for sign-off, its GDS with the partitions' layouts, and a picture
TOP_ROUTED := $(call checkpoint,dfr_top,fill)
TOP_FINAL := $(BUILD)/dfr_top/final

$(TOP_FINAL)/dfr_top.def: $(TOP_ROUTED) flow/export_final.tcl
	@mkdir -p $(@D)
	@$(call run_on_layout,dfr_top,$<,flow/export_final.tcl,DEF_FILE=$@ NETLIST_FILE=$(TOP_FINAL)/dfr_top.v) \
	  > $(BUILD)/dfr_top/logs/export_final.log 2>&1 || { tail -20 $(BUILD)/dfr_top/logs/export_final.log; exit 1; }

$(TOP_FINAL)/dfr_top.v: $(TOP_FINAL)/dfr_top.def

$(TOP_FINAL)/dfr_top_unfilled.gds: $(TOP_FINAL)/dfr_top.def $(CARRIER_FINAL)/dfr_carrier.gds flow/gds_merge.py
	@$(call run_gds_merge,flow/gds_merge.py,$<,dfr_top,$@,$(CELL_GDS) $(CARRIER_FINAL)/dfr_carrier.gds) \
	  > $(BUILD)/dfr_top/logs/gds_merge.log 2>&1 || { tail -20 $(BUILD)/dfr_top/logs/gds_merge.log; exit 1; }

# Fill of the top's own area on every layer, and of TopMetal2 over the whole L
$(TOP_FINAL)/dfr_top.gds: $(TOP_FINAL)/dfr_top_unfilled.gds flow/metal_fill.py
	@klayout -b -r flow/metal_fill.py -rd input=$< -rd output=$@ -rd plan=top > $(BUILD)/dfr_top/logs/metal_fill.log 2>&1 \
	  || { tail -20 $(BUILD)/dfr_top/logs/metal_fill.log; exit 1; }

$(BUILD)/dfr_top/routed.png: $(TOP_FINAL)/dfr_top.def flow/dfr_top/routed_picture.tcl
	@$(call run_picture,flow/dfr_top/routed_picture.tcl,$<,$@,dfr_top)

.PHONY: top-final
top-final: $(TOP_FINAL)/dfr_top.def $(TOP_FINAL)/dfr_top.v $(TOP_FINAL)/dfr_top.gds $(BUILD)/dfr_top/routed.png

# Floorplan and scan targets on the placed partition
.PHONY: check-floorplan test-check-floorplan
# Utilization is defined on the routed database, so the check reads the routed partition.
check-floorplan: $(CARRIER_ROUTED)
	@$(call run_on_layout,dfr_carrier,$<,scripts/check_floorplan.tcl) > $(BUILD)/dfr_carrier/reports/check_floorplan.txt 2>&1 \
	  || { grep -E "^(PASS|FAIL|Error)" $(BUILD)/dfr_carrier/reports/check_floorplan.txt; exit 1; }
	@grep -E "^(PASS|FAIL)" $(BUILD)/dfr_carrier/reports/check_floorplan.txt

# The check must fail on a partition whose lower-left bank faces away from the band.
CHECK_CASE := $(BUILD)/dfr_carrier/tests/flipped_bank
test-check-floorplan: $(CARRIER_ROUTED)
	@mkdir -p $(dir $(CHECK_CASE))
	@$(call run_on_layout,dfr_carrier,$<,tests/cases/check_floorplan/flip_bank.tcl,CASE_OUTPUT=$(CHECK_CASE).odb) > $(CHECK_CASE).log 2>&1
	@if $(call run_on_layout,dfr_carrier,$(CHECK_CASE).odb,scripts/check_floorplan.tcl) > $(CHECK_CASE).txt 2>&1; then \
	  echo "check_floorplan passed a flipped bank"; exit 1; fi
	@grep -q "^FAIL macro_orientation" $(CHECK_CASE).txt || { echo "check_floorplan failed for another reason"; cat $(CHECK_CASE).txt; exit 1; }
	@grep "^FAIL" $(CHECK_CASE).txt
	@echo "check_floorplan rejects the flipped bank"

# Timing views of the routed partition for the top, one corner a session
CORNERS := slow typ fast
LIB_slow := $(LIB_SLOW)
LIB_typ := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
LIB_fast := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_LIB_slow := $(SRAM_LIB_SLOW)
SRAM_LIB_typ := $(PLATFORM)/lib/$(SRAM)_typ_1p20V_25C.lib
SRAM_LIB_fast := $(PLATFORM)/lib/$(SRAM)_fast_1p32V_m55C.lib
CARRIER_VIEWS := $(BUILD)/dfr_carrier/views

$(CARRIER_VIEWS)/dfr_carrier_%.lib: $(CARRIER_ROUTED) flow/views.tcl
	@mkdir -p $(@D)
	@$(call run_on_layout,dfr_carrier,$<,flow/views.tcl,LIB_FILES="$(LIB_$*) $(SRAM_LIB_$*)" VIEW_LIB=$@ \
	  CLOCK_TREE_BUILT=1 EXTRACTION_RULES=$(EXTRACTION_RULES) $(if $(filter slow,$*),VIEW_LEF=$(CARRIER_VIEWS)/dfr_carrier.lef SUPPLY_PIN_LAYER=TopMetal1)) \
	  > $(BUILD)/dfr_carrier/logs/views_$*.log 2>&1 || { tail -20 $(BUILD)/dfr_carrier/logs/views_$*.log; exit 1; }

$(CARRIER_VIEWS)/dfr_carrier.lef: $(CARRIER_VIEWS)/dfr_carrier_slow.lib

carrier-views: $(foreach corner,$(CORNERS),$(CARRIER_VIEWS)/dfr_carrier_$(corner).lib) $(CARRIER_VIEWS)/dfr_carrier.lef
.PHONY: carrier-views

# Timing views and abstract of the routed top, one corner a session
TOP_VIEWS := $(BUILD)/dfr_top/views

$(TOP_VIEWS)/dfr_top_%.lib: $(TOP_ROUTED) flow/views.tcl $(CARRIER_VIEWS)/dfr_carrier_%.lib
	@mkdir -p $(@D)
	@$(call run_on_layout,dfr_top,$<,flow/views.tcl,LIB_FILES="$(LIB_$*) $(CARRIER_VIEWS)/dfr_carrier_$*.lib" VIEW_LIB=$@ \
	  CLOCK_TREE_BUILT=1 EXTRACTION_RULES=$(EXTRACTION_RULES) $(if $(filter slow,$*),VIEW_LEF=$(TOP_VIEWS)/dfr_top.lef)) \
	  > $(BUILD)/dfr_top/logs/views_$*.log 2>&1 || { tail -20 $(BUILD)/dfr_top/logs/views_$*.log; exit 1; }

$(TOP_VIEWS)/dfr_top.lef: $(TOP_VIEWS)/dfr_top_slow.lib

# Constraints of every mode as plain SDC, with the budgets resolved on the routed level
MODES := func scan_shift scan_capture mbist
LEVEL_ROUTED_dfr_carrier := $(CARRIER_ROUTED)
LEVEL_ROUTED_dfr_top := $(TOP_ROUTED)

define sdc_rules
$(BUILD)/$(1)/final/sdc/$(1)_%.sdc: $$(LEVEL_ROUTED_$(1)) constraints/$(1)/%.sdc $$($(1)_SDC_ALL) flow/write_sdc.tcl
	@mkdir -p $$(@D)
	@$$(call run_on_layout,$(1),$$<,flow/write_sdc.tcl,SDC_FILE=constraints/$(1)/$$*.sdc SDC_OUTPUT=$$@ CLOCK_TREE_BUILT=1) \
	  > $(BUILD)/$(1)/logs/sdc_$$*.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/sdc_$$*.log; exit 1; }
endef
$(foreach level,dfr_carrier dfr_top,$(eval $(call sdc_rules,$(level))))

# Hand-off to chip integration: layout, abstract, timing views, netlists, parasitics, constraints
# and the scan-chain definition of both levels, each copied as built and listed in MANIFEST with
# the script that made it
HANDOFF := $(BUILD)/handoff
HANDOFF_ITEMS := \
  $(TOP_FINAL)/dfr_top.gds:flow/gds_merge.py \
  $(TOP_VIEWS)/dfr_top.lef:flow/views.tcl \
  $(foreach corner,$(CORNERS),$(TOP_VIEWS)/dfr_top_$(corner).lib:flow/views.tcl) \
  $(CARRIER_VIEWS)/dfr_carrier.lef:flow/views.tcl \
  $(foreach corner,$(CORNERS),$(CARRIER_VIEWS)/dfr_carrier_$(corner).lib:flow/views.tcl) \
  $(TOP_FINAL)/dfr_top.v:flow/export_final.tcl $(CARRIER_FINAL)/dfr_carrier.v:flow/export_final.tcl \
  $(foreach corner,$(CORNERS),$(TOP_FINAL)/dfr_top_$(corner).spef:flow/write_spef.tcl \
    $(CARRIER_FINAL)/dfr_carrier_$(corner).spef:flow/write_spef.tcl) \
  $(foreach mode,$(MODES),$(TOP_FINAL)/sdc/dfr_top_$(mode).sdc:flow/write_sdc.tcl \
    $(CARRIER_FINAL)/sdc/dfr_carrier_$(mode).sdc:flow/write_sdc.tcl) \
  $(BUILD)/dfr_top/reports/scan_chains.txt:flow/scan_stitch.tcl \
  $(BUILD)/dfr_carrier/reports/scan_chains.txt:flow/scan_stitch.tcl
HANDOFF_FILES := $(foreach item,$(HANDOFF_ITEMS),$(firstword $(subst :, ,$(item))))

# Name of each file in the hand-off folder
handoff_name = $(if $(filter $(BUILD)/dfr_carrier/reports/scan_chains.txt,$(1)),scan_chains_dfr_carrier.txt,$(notdir $(1)))

.PHONY: handoff
handoff: $(HANDOFF_FILES) top-final
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)
	@$(foreach file,$(HANDOFF_FILES),cp $(file) $(HANDOFF)/$(call handoff_name,$(file)) &&) true
	@tclsh flow/manifest.tcl $(HANDOFF)/MANIFEST $(foreach item,$(HANDOFF_ITEMS),$(HANDOFF)/$(call handoff_name,$(firstword $(subst :, ,$(item)))) $(lastword $(subst :, ,$(item))))
	@cp doc/integration.rst $(addprefix doc/,$(DOC_TABLES)) doc/scan_definition.rst $(HANDOFF)/
	@echo "hand-off views in $(HANDOFF), $(words $(HANDOFF_FILES)) files listed in $(HANDOFF)/MANIFEST"

# Abstract of the top against its final DEF and GDS
ABSTRACT_INPUTS := $(TOP_VIEWS)/dfr_top.lef $(TOP_FINAL)/dfr_top.def $(TOP_FINAL)/dfr_top.gds
check_abstract = klayout -b -r scripts/check_abstract.py -rd lef_file=$(1) -rd def_file=$(TOP_FINAL)/dfr_top.def \
  -rd gds_file=$(TOP_FINAL)/dfr_top.gds -rd layer_map=$(LAYER_MAP) -rd top_cell=dfr_top

.PHONY: check-abstract test-check-abstract
check-abstract:
	@for input in $(ABSTRACT_INPUTS); do \
	  test -e $$input || { echo "FAIL check_abstract of dfr_top: $$input does not exist"; exit 1; }; \
	done
	@mkdir -p $(BUILD)/dfr_top/reports
	@echo "check_abstract of dfr_top on $(TOP_VIEWS)/dfr_top.lef"
	@$(call check_abstract,$(TOP_VIEWS)/dfr_top.lef) > $(BUILD)/dfr_top/reports/check_abstract.txt 2>&1; \
	  grep -E "^(PASS|FAIL|Error|Traceback)" $(BUILD)/dfr_top/reports/check_abstract.txt | cut -c1-240; \
	  grep -q "^check_abstract: passed" $(BUILD)/dfr_top/reports/check_abstract.txt

# The abstract with dec0_valid 5 um away from its DEF pin
MOVED_PIN_CASE := $(BUILD)/dfr_top/tests/moved_pin
test-check-abstract:
	@test -e $(TOP_VIEWS)/dfr_top.lef || { echo "FAIL test-check-abstract: $(TOP_VIEWS)/dfr_top.lef does not exist"; exit 1; }
	@mkdir -p $(dir $(MOVED_PIN_CASE))
	@tclsh tests/cases/check_abstract/move_pin.tcl $(TOP_VIEWS)/dfr_top.lef $(MOVED_PIN_CASE).lef
	@if $(call check_abstract,$(MOVED_PIN_CASE).lef) > $(MOVED_PIN_CASE).txt 2>&1; then \
	  echo "check_abstract passed the moved pin"; exit 1; fi
	@grep -q "^FAIL pin dec0_valid" $(MOVED_PIN_CASE).txt || { echo "check_abstract failed for another reason"; tail -20 $(MOVED_PIN_CASE).txt; exit 1; }
	@grep "^FAIL pin" $(MOVED_PIN_CASE).txt | cut -c1-240
	@echo "check_abstract rejects the moved pin"

# Integration documents
# Each generator writes its tables into build/docs from the final layout, netlists, chain files
# and sign-off reports, and fails on an input that is missing or that it cannot read. The
# committed copies in doc/ must match: check-docs shows every difference, so a changed DEF,
# netlist, chain file or sign-off run shows up there.
DOCS_OUT := $(BUILD)/docs
SIGNOFF_OUT := $(BUILD)/signoff
DOC_TABLES := integration_pins.rst integration_pin_summary.rst integration_supply.rst \
  integration_clock_gating.rst scan_definition_chains.rst
DOC_PYTHON := python3

pins_by_edge = $(DOC_PYTHON) scripts/pins_by_edge.py --def $(1) --source-name $(TOP_FINAL)/dfr_top.def \
  --out $(2)/integration_pins.rst --summary $(2)/integration_pin_summary.rst
supply_taps = $(DOC_PYTHON) scripts/supply_taps.py --config signoff/dfr_top.toml --ir-dir $(1) \
  --top-report $(SUPPLY_RUN)/report.json --partition-report $(SIGNOFF_OUT)/dfr_carrier/report.json \
  --out $(2)/integration_supply.rst
scan_definition = $(DOC_PYTHON) scripts/scan_definition.py --top $(1) --partition $(CARRIER_CHAINS) \
  --out $(2)/scan_definition_chains.rst
clock_gating = $(DOC_PYTHON) scripts/clock_gating.py --lef $(CELL_LEF) --top $(TOP_FINAL)/dfr_top.v --partition $(1) \
  --out $(2)/integration_clock_gating.rst

.PHONY: docs doc-pins doc-supply doc-scan doc-clock-gating check-docs \
  check-doc-pins check-doc-supply check-doc-scan check-doc-clock-gating

doc-pins:
	@mkdir -p $(DOCS_OUT)
	@$(call pins_by_edge,$(TOP_FINAL)/dfr_top.def,$(DOCS_OUT))

# The top's run whose IR analysis and report the supply table reads: the whole run of make signoff
# by default, or the folder of another run.
SUPPLY_RUN ?= $(TOP_SIGNOFF_OUT)

doc-supply:
	@mkdir -p $(DOCS_OUT)
	@$(call supply_taps,$(SUPPLY_RUN)/ir,$(DOCS_OUT))

doc-scan:
	@mkdir -p $(DOCS_OUT)
	@$(call scan_definition,$(TOP_CHAINS),$(DOCS_OUT))

doc-clock-gating:
	@mkdir -p $(DOCS_OUT)
	@$(call clock_gating,$(CARRIER_FINAL)/dfr_carrier.v,$(DOCS_OUT))

docs: doc-pins doc-supply doc-scan doc-clock-gating

# Generated tables $(2) of target $(1) against the committed ones
define compare_docs
	@$(MAKE) --no-print-directory $(1)
	@status=0; \
	for table in $(2); do \
	  if diff -u doc/$$table $(DOCS_OUT)/$$table > $(DOCS_OUT)/$$table.diff; then \
	    echo "PASS doc/$$table matches its inputs"; \
	  else \
	    echo "FAIL doc/$$table differs from $(DOCS_OUT)/$$table"; head -40 $(DOCS_OUT)/$$table.diff; status=1; \
	  fi; \
	done; \
	exit $$status
endef

check-doc-pins:
	$(call compare_docs,doc-pins,integration_pins.rst integration_pin_summary.rst)

check-doc-supply:
	$(call compare_docs,doc-supply,integration_supply.rst)

check-doc-scan:
	$(call compare_docs,doc-scan,scan_definition_chains.rst)

check-doc-clock-gating:
	$(call compare_docs,doc-clock-gating,integration_clock_gating.rst)

check-docs:
	@failed=""; \
	for check in check-doc-pins check-doc-supply check-doc-scan check-doc-clock-gating; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "documents out of date:$$failed"; exit 1; fi; \
	echo "documents: every generated table matches"

# Spoiled inputs on which the generators and the comparison must fail
DOCS_CASES := $(BUILD)/tests/docs
.PHONY: test-docs test-doc-pins test-doc-supply test-doc-scan test-doc-clock-gating

# Generator command $(1) must fail with a message that holds $(2), into log $(3)
define doc_case
	@if $(1) > $(3) 2>&1; then echo "the generator passed a spoiled input: $(1)"; exit 1; fi
	@grep -q "$(2)" $(3) || { echo "the generator failed for another reason"; tail -5 $(3); exit 1; }
	@grep "error" $(3)
endef

# tap_tdo moved along the edge must show in the comparison, and a pin without placement must stop
# the generator.
test-doc-pins:
	@mkdir -p $(DOCS_CASES)/moved_pin
	@tests/cases/doc_pins/move_pin.sh $(TOP_FINAL)/dfr_top.def $(DOCS_CASES)/moved_pin.def
	@$(call pins_by_edge,$(DOCS_CASES)/moved_pin.def,$(DOCS_CASES)/moved_pin) > $(DOCS_CASES)/moved_pin.log 2>&1 \
	  || { echo "the generator failed on the moved pin"; tail -5 $(DOCS_CASES)/moved_pin.log; exit 1; }
	@if diff -u doc/integration_pins.rst $(DOCS_CASES)/moved_pin/integration_pins.rst > $(DOCS_CASES)/moved_pin.diff; then \
	  echo "the comparison passed a moved pin"; exit 1; fi
	@grep -A3 "^-.*tap_tdo" $(DOCS_CASES)/moved_pin.diff | head -4
	@grep -q "^+     - 1714.08" $(DOCS_CASES)/moved_pin.diff || { echo "the comparison missed tap_tdo"; exit 1; }
	@tests/cases/doc_pins/drop_placement.sh $(TOP_FINAL)/dfr_top.def $(DOCS_CASES)/unplaced_pin.def
	$(call doc_case,$(call pins_by_edge,$(DOCS_CASES)/unplaced_pin.def,$(DOCS_CASES)),pin scan_en: no direction$(comma) placement or shape,$(DOCS_CASES)/unplaced_pin.log)
	@echo "pins_by_edge and its comparison reject the spoiled DEFs"

# A current file that has lost one segment at a tap leaves the taps short of the block's current.
test-doc-supply:
	@tests/cases/doc_supply/drop_segment.sh $(SIGNOFF_OUT)/dfr_top/ir $(DOCS_CASES)/short_current
	$(call doc_case,$(call supply_taps,$(DOCS_CASES)/short_current,$(DOCS_CASES)),VDD: the taps carry,$(DOCS_CASES)/short_current.log)
	@echo "supply_taps rejects the current file with a segment missing"

# A chain file that lists one flop fewer than its segment holds
test-doc-scan:
	@mkdir -p $(DOCS_CASES)
	@tests/cases/doc_scan/drop_flop.sh $(TOP_CHAINS) $(DOCS_CASES)/dropped_flop.txt
	$(call doc_case,$(call scan_definition,$(DOCS_CASES)/dropped_flop.txt,$(DOCS_CASES)),chain 2 has a segment of 341 flops with 340 flop records,$(DOCS_CASES)/dropped_flop.log)
	@echo "scan_definition rejects the short chain file"

# A flop whose clock pin hangs on an undriven net
test-doc-clock-gating:
	@mkdir -p $(DOCS_CASES)
	@tests/cases/doc_clock_gating/float_clock.sh $(CARRIER_FINAL)/dfr_carrier.v $(DOCS_CASES)/floating_clock.v
	$(call doc_case,$(call clock_gating,$(DOCS_CASES)/floating_clock.v,$(DOCS_CASES)),clock net floating_clock has no driver,$(DOCS_CASES)/floating_clock.log)
	@echo "clock_gating rejects the floating clock"

test-docs:
	@failed=""; \
	for test in test-doc-pins test-doc-supply test-doc-scan test-doc-clock-gating; do \
	  $(MAKE) --no-print-directory $$test || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "spoiled inputs not rejected:$$failed"; exit 1; fi; \
	echo "every generator rejects its spoiled input"

# Equivalence of the placed partition with the RTL
# The netlist is the placed database's, with the scan flops swapped in and the chains stitched.
# The check holds the test inputs low, and leaves out scan_out, which the RTL ties low.
EQUIV_WALL_SECONDS := 600
dfr_carrier_CLOCKS := clk
dfr_carrier_TEST_HOLD := scan_en=0 scan_mode=0
dfr_carrier_UNCHECKED := scan_out
CARRIER_EQUIV := $(BUILD)/dfr_carrier/equiv

$(BUILD)/dfr_carrier/stamps/equiv_reference.sum: FORCE
	$(call input_sum,$@,$(dfr_carrier_RTL) $(LIB_SLOW) $(dfr_carrier_MACRO_LIBS) tools/flow.mk,$(SYNTH_VERSION) $(dfr_carrier_UNCHECKED))

$(CARRIER_EQUIV)/in/reference.v: $(BUILD)/dfr_carrier/stamps/equiv_reference.sum
	$(call run_equiv_reference,dfr_carrier,$(CARRIER_EQUIV),$(dfr_carrier_UNCHECKED))

# Netlist of checkpoint $(1) into $(2), and the check's copy of it into $(3)
write_netlist = $(call run_on_layout,dfr_carrier,$(1),flow/write_netlist.tcl,NETLIST_FILE=$(2) CHECK_NETLIST_FILE=$(3) \
  UNCHECKED_PORTS="$(dfr_carrier_UNCHECKED)")

$(CARRIER_EQUIV)/in/placed.v: $(CARRIER_PLACED).odb flow/write_netlist.tcl
	@mkdir -p $(@D)
	@$(call write_netlist,$<,$(CARRIER_PLACED).v,$@) > $(CARRIER_EQUIV)/placed_netlist.log 2>&1 \
	  || { tail -20 $(CARRIER_EQUIV)/placed_netlist.log; exit 1; }

.PHONY: equiv-carrier test-equiv-carrier
equiv-carrier: $(CARRIER_EQUIV)/in/reference.v $(CARRIER_EQUIV)/in/placed.v
	$(call run_equiv,dfr_carrier,$(CARRIER_EQUIV),placed,equivalent)

# The check must find the placed partition with one NAND gate turned into a NOR.
EQUIV_CASE := $(CARRIER_EQUIV)/case/swapped_gate
test-equiv-carrier: $(CARRIER_EQUIV)/in/reference.v $(CARRIER_PLACED).odb
	@mkdir -p $(dir $(EQUIV_CASE)) $(CARRIER_EQUIV)/in
	@$(call run_on_layout,dfr_carrier,$(CARRIER_PLACED).odb,tests/cases/equiv_gate/swap_gate.tcl,CASE_OUTPUT=$(EQUIV_CASE).odb) \
	  > $(EQUIV_CASE).log 2>&1 || { tail -20 $(EQUIV_CASE).log; exit 1; }
	@grep "^swapped" $(EQUIV_CASE).log
	@$(call write_netlist,$(EQUIV_CASE).odb,$(EQUIV_CASE).v,$(CARRIER_EQUIV)/in/swapped_gate.v) >> $(EQUIV_CASE).log 2>&1 \
	  || { tail -20 $(EQUIV_CASE).log; exit 1; }
	$(call run_equiv,dfr_carrier,$(CARRIER_EQUIV),swapped_gate,different)

# Targets that sign-off does not measure
# Each check writes its figures to build/<level>/reports/<check>.txt and passes only when its
# script reaches its last line, so a missing input, a crash or an unread line fails it. The
# top's checks read what the top's flow has built so far and never start it.
define project_check
	@mkdir -p $(BUILD)/$(2)/reports
	@if [ ! -e "$(3)" ]; then echo "FAIL $(1) of $(2): $(3) does not exist"; exit 1; fi
	@echo "$(1) of $(2) on $(3)"
	@$(call run_on_layout,$(2),$(3),scripts/$(1).tcl,$(4)) > $(BUILD)/$(2)/reports/$(1).txt 2>&1; \
	  grep -E "^(PASS|FAIL|Error)" $(BUILD)/$(2)/reports/$(1).txt; \
	  grep -q "^$(1): passed" $(BUILD)/$(2)/reports/$(1).txt
endef

# Case $(2) of check $(1) on level $(3): tests/cases/$(1)/$(2).tcl spoils input $(4), and the
# check, with the settings $(6), must fail on the result with a line that begins with $(5).
define check_case
	@mkdir -p $(BUILD)/$(3)/tests
	@$(call run_on_layout,$(3),$(4),tests/cases/$(1)/$(2).tcl,SCRIPTS_DIR=scripts CASE_OUTPUT=$(BUILD)/$(3)/tests/$(2)$(suffix $(4))) \
	  > $(BUILD)/$(3)/tests/$(2).log 2>&1 || { tail -20 $(BUILD)/$(3)/tests/$(2).log; exit 1; }
	@if $(call run_on_layout,$(3),$(BUILD)/$(3)/tests/$(2)$(suffix $(4)),scripts/$(1).tcl,$(6)) > $(BUILD)/$(3)/tests/$(2).txt 2>&1; then \
	  echo "$(1) passed the case $(2)"; exit 1; fi
	@grep -q "^$(5)" $(BUILD)/$(3)/tests/$(2).txt || { echo "$(1) failed the case $(2) for another reason"; tail -20 $(BUILD)/$(3)/tests/$(2).txt; exit 1; }
	@grep -E "^FAIL" $(BUILD)/$(3)/tests/$(2).txt
	@echo "$(1) rejects the case $(2)"
endef

TOP_LATEST = $(firstword $(wildcard $(TOP_ROUTED)) $(TOP_PLACED).odb)
TOP_NETLIST = $(firstword $(wildcard $(TOP_FINAL)/dfr_top.v) $(TOP_LATEST))
CARRIER_CHAINS := $(BUILD)/dfr_carrier/reports/scan_chains.txt
TOP_CHAINS := $(BUILD)/dfr_top/reports/scan_chains.txt

.PHONY: check-hold-buffers-carrier check-hold-buffers-top check-scan-chains-carrier check-scan-chains-top \
  check-scan-wiring-carrier check-scan-wiring-top check-scan-wiring-block check-utilization check-channels

# Hold buffers, on the routed levels
check-hold-buffers-carrier: $(CARRIER_ROUTED)
	$(call project_check,check_hold_buffers,dfr_carrier,$<)

check-hold-buffers-top:
	$(call project_check,check_hold_buffers,dfr_top,$(TOP_ROUTED))

# Scan chains, traced through the netlists
check-scan-chains-carrier: $(CARRIER_FINAL)/dfr_carrier.v
	$(call project_check,check_scan_chains,dfr_carrier,$<,CHAIN_FILE=$(CARRIER_CHAINS))

check-scan-chains-top:
	$(call project_check,check_scan_chains,dfr_top,$(TOP_NETLIST),CHAIN_FILE=$(TOP_CHAINS) PARTITION_SCAN_CHAINS=$(CARRIER_CHAINS))

# Scan wiring, routed or else estimated, measured on each level and held to its limit over the
# whole block, which counts every partition instance
CARRIER_WIRING := $(BUILD)/dfr_carrier/reports/check_scan_wiring.txt
TOP_WIRING := $(BUILD)/dfr_top/reports/check_scan_wiring.txt

check-scan-wiring-carrier: $(CARRIER_ROUTED)
	$(call project_check,check_scan_wiring,dfr_carrier,$<)

check-scan-wiring-top:
	$(call project_check,check_scan_wiring,dfr_top,$(TOP_LATEST))

# Reads the two levels' reports as they are, so run the two checks above first.
check-scan-wiring-block:
	@tclsh scripts/check_scan_wiring_block.tcl $(CARRIER_WIRING) $(TOP_WIRING) > $(BUILD)/dfr_top/reports/check_scan_wiring_block.txt 2>&1; \
	  status=$$?; cat $(BUILD)/dfr_top/reports/check_scan_wiring_block.txt; \
	  test $$status -eq 0 && grep -q "^check_scan_wiring_block: passed" $(BUILD)/dfr_top/reports/check_scan_wiring_block.txt

# Partition utilization and the channels between the partitions
check-utilization: $(CARRIER_ROUTED)
	$(call project_check,check_utilization,dfr_carrier,$<)

check-channels:
	$(call project_check,check_channels,dfr_top,$(TOP_LATEST))

# Extracted parasitics of the routed partition, a file per corner
# The kit's extraction rules hold a single model, so the corners' files are alike.
$(CARRIER_FINAL)/dfr_carrier_%.spef: $(CARRIER_ROUTED) flow/write_spef.tcl
	@mkdir -p $(@D)
	@$(call run_on_layout,dfr_carrier,$<,flow/write_spef.tcl,EXTRACTION_RULES=$(EXTRACTION_RULES) SPEF_FILE=$@) \
	  > $(BUILD)/dfr_carrier/logs/spef_$*.log 2>&1 || { tail -20 $(BUILD)/dfr_carrier/logs/spef_$*.log; exit 1; }

$(TOP_FINAL)/dfr_top_%.spef: $(TOP_ROUTED) flow/write_spef.tcl
	@mkdir -p $(@D)
	@$(call run_on_layout,dfr_top,$<,flow/write_spef.tcl,EXTRACTION_RULES=$(EXTRACTION_RULES) SPEF_FILE=$@) \
	  > $(BUILD)/dfr_top/logs/spef_$*.log 2>&1 || { tail -20 $(BUILD)/dfr_top/logs/spef_$*.log; exit 1; }

.PHONY: carrier-spef
carrier-spef: $(foreach corner,$(CORNERS),$(CARRIER_FINAL)/dfr_carrier_$(corner).spef)

# Flat timing: setup at the slow corner and hold at the fast one, in every mode, a session each
TIMING_MODES := func scan_shift scan_capture mbist
TIMING_CORNERS := slow fast
dfr_top_PARTITIONS := u_car0 u_car1 u_car2 u_car3
carrier_parasitics = $(CARRIER_FINAL)/dfr_carrier_$(1).spef -
top_parasitics = $(TOP_FINAL)/dfr_top_$(1).spef - $(CARRIER_FINAL)/dfr_carrier_$(1).spef {$(dfr_top_PARTITIONS)}

# Level $(1) from the netlists $(2), with the parasitics that function $(3) names for a corner,
# in the modes $(4) with the constraints in folder $(5), into report $(6)
define flat_timing
	@mkdir -p $(dir $(6))
	@rm -f $(6)
	@$(foreach corner,$(TIMING_CORNERS),$(foreach mode,$(4),$(call run_timing,scripts/flat_timing.tcl,DESIGN_TOP=$(1) \
	  TIMING_CORNER=$(corner) TIMING_MODE=$(mode) LIB_FILES="$(LIB_$(corner)) $(SRAM_LIB_$(corner))" NETLISTS="$(2)" \
	  SPEF_FILES="$(call $(3),$(corner))" SDC_DIR=$(5)) >> $(6) 2>&1;))
	@grep -E "^(PASS|FAIL|Error)" $(6); \
	  test $$(grep -c "^flat_timing: passed" $(6)) -eq $(words $(foreach corner,$(TIMING_CORNERS),$(4)))
endef

CARRIER_TIMING_INPUTS := $(CARRIER_FINAL)/dfr_carrier.v $(foreach corner,$(TIMING_CORNERS),$(CARRIER_FINAL)/dfr_carrier_$(corner).spef)

.PHONY: flat-timing-carrier flat-timing-top
flat-timing-carrier: $(CARRIER_TIMING_INPUTS)
	$(call flat_timing,dfr_carrier,$(CARRIER_FINAL)/dfr_carrier.v,carrier_parasitics,$(TIMING_MODES),constraints/dfr_carrier,$(BUILD)/dfr_carrier/reports/flat_timing.txt)

flat-timing-top:
	@test -d $(TOP_FINAL) || { echo "FAIL flat timing of dfr_top: $(TOP_FINAL) does not exist, the top is not routed yet"; exit 1; }
	@$(MAKE) --no-print-directory $(CARRIER_TIMING_INPUTS) $(TOP_FINAL)/dfr_top.v \
	  $(foreach corner,$(TIMING_CORNERS),$(TOP_FINAL)/dfr_top_$(corner).spef)
	$(call flat_timing,dfr_top,$(CARRIER_FINAL)/dfr_carrier.v $(TOP_FINAL)/dfr_top.v,top_parasitics,$(TIMING_MODES),constraints/dfr_top,$(BUILD)/dfr_top/reports/flat_timing.txt)

# The top's timing view against its flat timing
# Each port's worst setup and hold slack is taken from the view, as the one instance of a
# wrapper, and from the final netlists with their parasitics, under the same plain budgets, at
# every corner. They must agree within VIEW_TOLERANCE_NS (see doc/integration.rst).
VIEW_TOLERANCE_NS := 0.020
VIEW_TIMING_DIR := $(BUILD)/dfr_top/view_timing
VIEW_TIMING_REPORT := $(BUILD)/dfr_top/reports/view_timing.txt
port_timing_env = DESIGN_TOP=dfr_top TIMING_TOP=dfr_top TIMING_CORNER=$(1) TIMING_MODE=func CASE_SDC=constraints/dfr_top/test.sdc \
  PORT_CLOCKS=constraints/dfr_top/port_clocks.tcl WRAPPER_FILE=$(VIEW_TIMING_DIR)/wrapper_$(1).v

# Port slacks at corner $(1) of the view $(2) into $(3), and of the flat netlists into $(4)
port_timing = { $(call run_timing,scripts/port_timing.tcl,$(call port_timing_env,$(1)) TIMING_SOURCE=view \
  LIB_FILES="$(LIB_$(1)) $(2)" NETLISTS=$(TOP_FINAL)/dfr_top.v) > $(3) 2>&1 || { tail -5 $(3); exit 1; }; } && \
  { $(call run_timing,scripts/port_timing.tcl,$(call port_timing_env,$(1)) TIMING_SOURCE=flat \
  LIB_FILES="$(LIB_$(1)) $(SRAM_LIB_$(1))" NETLISTS="$(CARRIER_FINAL)/dfr_carrier.v $(TOP_FINAL)/dfr_top.v" \
  SPEF_FILES="$(call top_parasitics,$(1))") > $(4) 2>&1 || { tail -5 $(4); exit 1; }; }

VIEW_TIMING_INPUTS := $(foreach corner,$(CORNERS),$(TOP_VIEWS)/dfr_top_$(corner).lib $(TOP_FINAL)/dfr_top_$(corner).spef \
  $(CARRIER_FINAL)/dfr_carrier_$(corner).spef)

.PHONY: check-view-timing test-check-view-timing
check-view-timing:
	@test -d $(TOP_FINAL) || { echo "FAIL view timing of dfr_top: $(TOP_FINAL) does not exist, the top is not routed yet"; exit 1; }
	@$(MAKE) --no-print-directory $(VIEW_TIMING_INPUTS)
	@mkdir -p $(VIEW_TIMING_DIR)
	@rm -f $(VIEW_TIMING_REPORT)
	@$(foreach corner,$(CORNERS),$(call port_timing,$(corner),$(TOP_VIEWS)/dfr_top_$(corner).lib,$(VIEW_TIMING_DIR)/view_$(corner).txt,$(VIEW_TIMING_DIR)/flat_$(corner).txt) && \
	  { tclsh scripts/compare_port_timing.tcl $(VIEW_TIMING_DIR)/view_$(corner).txt $(VIEW_TIMING_DIR)/flat_$(corner).txt \
	  $(corner) $(VIEW_TOLERANCE_NS) >> $(VIEW_TIMING_REPORT) 2>&1; true; } &&) true
	@grep -E "^(PASS|FAIL|Error|compare)" $(VIEW_TIMING_REPORT) | cut -c1-200 | head -40; \
	  test $$(grep -c "^view_timing: passed" $(VIEW_TIMING_REPORT)) -eq $(words $(CORNERS))

# The slow view with the rising clock-to-output delay of dec0_valid 3% longer
SCALED_ARC_CASE := $(BUILD)/dfr_top/tests/scaled_arc
test-check-view-timing:
	@for input in $(TOP_VIEWS)/dfr_top_slow.lib $(TOP_FINAL)/dfr_top_slow.spef $(CARRIER_FINAL)/dfr_carrier_slow.spef; do \
	  test -e $$input || { echo "FAIL test-check-view-timing: $$input does not exist"; exit 1; }; \
	done
	@mkdir -p $(dir $(SCALED_ARC_CASE)) $(VIEW_TIMING_DIR)
	@tclsh tests/cases/view_timing/scale_arc.tcl $(TOP_VIEWS)/dfr_top_slow.lib $(SCALED_ARC_CASE).lib
	@$(call port_timing,slow,$(SCALED_ARC_CASE).lib,$(SCALED_ARC_CASE)_view.txt,$(SCALED_ARC_CASE)_flat.txt)
	@if tclsh scripts/compare_port_timing.tcl $(SCALED_ARC_CASE)_view.txt $(SCALED_ARC_CASE)_flat.txt slow $(VIEW_TOLERANCE_NS) \
	  > $(SCALED_ARC_CASE).txt 2>&1; then echo "the view timing check passed the scaled arc"; exit 1; fi
	@grep -q "^FAIL setup slow output dec0_valid" $(SCALED_ARC_CASE).txt || { echo "the view timing check failed for another reason"; tail -20 $(SCALED_ARC_CASE).txt; exit 1; }
	@grep "^FAIL" $(SCALED_ARC_CASE).txt
	@echo "the view timing check rejects the scaled arc"

# The top's windowed density markers, where the kit's deck flags windows that the notch cuts
# (signoff/pending): each marker must be such a window and meet its limit by the deck's own figures.
DENSITY_MARKERS = $(TOP_SIGNOFF_OUT)/drc/density.lyrdb
LOWER_RATIO_CASE := $(BUILD)/dfr_top/tests/lower_ratio.lyrdb
.PHONY: check-density-markers test-check-density-markers
# Metal1 pins off the 5 nm grid: only the kit's SRAM may draw them. The top's DRC takes the passed
# partition as a black box, so it reads neither the SRAM's pins nor any other pin inside it.
OFFGRID_CASE := $(BUILD)/tests/check_offgrid_pins/shifted_pin.gds
.PHONY: check-offgrid-pins test-check-offgrid-pins
check-offgrid-pins:
	@test -e $(TOP_FINAL)/dfr_top.gds || { echo "FAIL check-offgrid-pins: $(TOP_FINAL)/dfr_top.gds does not exist"; exit 1; }
	@$(PYTHON_EXE) scripts/check_offgrid_pins.py $(TOP_FINAL)/dfr_top.gds dfr_top

test-check-offgrid-pins:
	@test -e $(CARRIER_FINAL)/dfr_carrier.gds || { echo "FAIL test-check-offgrid-pins: $(CARRIER_FINAL)/dfr_carrier.gds does not exist"; exit 1; }
	@mkdir -p $(dir $(OFFGRID_CASE))
	@$(PYTHON_EXE) tests/cases/check_offgrid_pins/shifted_pin.py $(CARRIER_FINAL)/dfr_carrier.gds $(OFFGRID_CASE)
	@if $(PYTHON_EXE) scripts/check_offgrid_pins.py $(OFFGRID_CASE) dfr_carrier > $(OFFGRID_CASE:.gds=.txt) 2>&1; then \
	  echo "check_offgrid_pins passed the shifted pin"; exit 1; fi
	@grep -q "^FAIL off-grid Metal1 pin in dfr_carrier" $(OFFGRID_CASE:.gds=.txt) || { echo "check_offgrid_pins failed for another reason"; cat $(OFFGRID_CASE:.gds=.txt); exit 1; }
	@grep "^FAIL" $(OFFGRID_CASE:.gds=.txt)
	@echo "check_offgrid_pins rejects the shifted pin"

check-density-markers:
	@python3 scripts/check_density_markers.py $(DENSITY_MARKERS)

test-check-density-markers:
	@test -e $(DENSITY_MARKERS) || { echo "FAIL test-check-density-markers: $(DENSITY_MARKERS) does not exist"; exit 1; }
	@mkdir -p $(dir $(LOWER_RATIO_CASE))
	@python3 tests/cases/check_density_markers/lower_ratio.py $(DENSITY_MARKERS) $(LOWER_RATIO_CASE)
	@if python3 scripts/check_density_markers.py $(LOWER_RATIO_CASE) > $(LOWER_RATIO_CASE:.lyrdb=.txt) 2>&1; then \
	  echo "check_density_markers passed the low window"; exit 1; fi
	@grep -q "^FAIL AFil.g2 at .*: 12.000% against the minimum" $(LOWER_RATIO_CASE:.lyrdb=.txt) || { echo "check_density_markers failed for another reason"; cat $(LOWER_RATIO_CASE:.lyrdb=.txt); exit 1; }
	@grep "^FAIL" $(LOWER_RATIO_CASE:.lyrdb=.txt)
	@echo "check_density_markers rejects the low window"

# Density windows of the kit's deck over the placed partitions, from the top's merged GDS
DENSITY_RUN = $(TOP_SIGNOFF_OUT)
DENSITY_WINDOWS := $(BUILD)/density_windows
DENSITY_WINDOW_THREADS := 4
SMALL_TOP_CASE := $(DENSITY_WINDOWS)/tests
.PHONY: density-windows test-density-windows
density-windows:
	@$(PYTHON_EXE) scripts/density_windows.py $(TOP_FINAL)/dfr_top.gds $(DENSITY_RUN)/drc $(DENSITY_WINDOW_THREADS) \
	  $(DENSITY_WINDOWS)/windows.tsv

test-density-windows:
	@mkdir -p $(SMALL_TOP_CASE)
	@$(PYTHON_EXE) tests/cases/density_windows/small_top.py $(SMALL_TOP_CASE)
	@$(PYTHON_EXE) scripts/density_windows.py $(SMALL_TOP_CASE)/small_top.gds $(SMALL_TOP_CASE)/drc 1 > $(SMALL_TOP_CASE)/small_top.txt 2>&1 \
	  || { echo "density_windows rejected the small top"; cat $(SMALL_TOP_CASE)/small_top.txt; exit 1; }
	@if $(PYTHON_EXE) scripts/density_windows.py $(SMALL_TOP_CASE)/missing_fill.gds $(SMALL_TOP_CASE)/drc 1 \
	  > $(SMALL_TOP_CASE)/missing_fill.txt 2>&1; then echo "density_windows passed the missing fill"; exit 1; fi
	@grep -q "^FAIL M3Fil.h at .* over u_car" $(SMALL_TOP_CASE)/missing_fill.txt || { echo "density_windows failed for another reason"; cat $(SMALL_TOP_CASE)/missing_fill.txt; exit 1; }
	@grep "^FAIL M3Fil.h" $(SMALL_TOP_CASE)/missing_fill.txt
	@echo "density_windows rejects the partition without its Metal3 fill"

# Antennas in the merged GDS, by the kit's antenna deck made strict: a gate's net counts as
# protected only where a diode joins it, so a driver that only a higher metal reaches does not
# count (sign-off's antenna check reads the partition's abstract and does not see these nets). The
# strict deck is a run-time copy under build/, changed by three substitutions; any marker fails.
ANTENNA_DECK_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
STRICT_ANTENNA_DIR := $(BUILD)/antenna_strict
STRICT_ANTENNA_DECK := $(STRICT_ANTENNA_DIR)/antenna_strict.drc
ANTENNA_THREADS := 4
ANTENNA_FAULT_CASE := $(BUILD)/tests/check_antenna_strict/antenna_fault.gds
# Deck $(1) on GDS $(2) with top cell $(3), markers to $(4); fails on any marker, an error or a run
# that stops before the deck's last rule (Ant.i)
antenna_strict = klayout -b -r $(1) -rd input=$(abspath $(2)) -rd topcell=$(3) -rd report=$(abspath $(4)) \
  -rd threads=$(ANTENNA_THREADS) > $(4:.lyrdb=.log) 2>&1 && $(PYTHON_EXE) scripts/count_markers.py $(4) Ant.i
$(STRICT_ANTENNA_DECK): $(ANTENNA_DECK_DIR)/antenna.drc
	@mkdir -p $(@D)
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECK_DIR)'|" $< > $@
	@test $$(diff $< $@ | grep -c "^>") -eq 4 || { echo "FAIL check-antenna-strict: the kit's deck did not take the four changes"; exit 1; }

.PHONY: check-antenna-strict test-check-antenna-strict
check-antenna-strict: $(STRICT_ANTENNA_DECK)
	@test -e $(TOP_FINAL)/dfr_top.gds || { echo "FAIL check-antenna-strict: $(TOP_FINAL)/dfr_top.gds does not exist"; exit 1; }
	@$(call antenna_strict,$(STRICT_ANTENNA_DECK),$(TOP_FINAL)/dfr_top.gds,dfr_top,$(STRICT_ANTENNA_DIR)/dfr_top.lyrdb)

test-check-antenna-strict: $(STRICT_ANTENNA_DECK)
	@mkdir -p $(dir $(ANTENNA_FAULT_CASE))
	@klayout -b -r scripts/antenna_fault.py -rd output=$(ANTENNA_FAULT_CASE) > $(ANTENNA_FAULT_CASE:.gds=_gds.log) 2>&1
	@if $(call antenna_strict,$(STRICT_ANTENNA_DECK),$(ANTENNA_FAULT_CASE),antenna_fault,$(ANTENNA_FAULT_CASE:.gds=.lyrdb)) \
	  > $(ANTENNA_FAULT_CASE:.gds=.txt) 2>&1; then echo "check-antenna-strict passed the planted fault"; exit 1; fi
	@grep -q "^FAIL markers: .*Ant\.b" $(ANTENNA_FAULT_CASE:.gds=.txt) || { echo "check-antenna-strict failed for another reason"; cat $(ANTENNA_FAULT_CASE:.gds=.txt); exit 1; }
	@grep "^FAIL" $(ANTENNA_FAULT_CASE:.gds=.txt)
	@echo "check-antenna-strict rejects the planted fault"

# Metal fill and timing
# Each level's final DEF is extracted without and with the metal fill of its own top cell, read
# from its final GDS as the wires of one extra ground net, and the level alone is timed in every
# mode, setup at the slow corner and hold at the fast one. A grounded tile couples more than a
# floating one, so the change is an upper bound. The target reads the final build as it is and
# never starts the flow.
FILL_TIMING_TABLE := $(BUILD)/fill_timing.txt
fill_timing_libs_dfr_carrier = $(LIB_$(1)) $(SRAM_LIB_$(1))
fill_timing_libs_dfr_top = $(LIB_$(1)) $(CARRIER_VIEWS)/dfr_carrier_$(1).lib

# Fill timing of level $(1) into folder $(2)
define fill_timing_level
	@for input in $(BUILD)/$(1)/final/$(1).gds $(BUILD)/$(1)/final/$(1).def $(BUILD)/$(1)/final/$(1).v $($(1)_MACRO_LEFS) \
	  $(foreach corner,$(TIMING_CORNERS),$(call fill_timing_libs_$(1),$(corner))); do \
	  test -e $$input || { echo "FAIL fill timing of $(1): $$input does not exist"; exit 1; }; \
	done
	@rm -rf $(2)
	@mkdir -p $(2)
	@echo "fill timing of $(1)"
	@klayout -b -r scripts/fill_tiles.py -rd gds_file=$(BUILD)/$(1)/final/$(1).gds -rd top_cell=$(1) \
	  -rd output=$(2)/fill_tiles.tcl > $(2)/fill_tiles.txt 2>&1 \
	  || { tail -5 $(2)/fill_tiles.txt; echo "FAIL fill timing of $(1): no fill tiles were read from its GDS"; exit 1; }
	@$(call run_on_layout,$(1),$(BUILD)/$(1)/final/$(1).def,scripts/fill_extraction.tcl,EXTRACTION_RULES=$(EXTRACTION_RULES) \
	  FILL_TILES=$(2)/fill_tiles.tcl FILL_DIR=$(2) TIMING_CORNERS="$(TIMING_CORNERS)") > $(2)/extraction.txt 2>&1 \
	  || { grep -E "^(fill_extraction|Error|\[ERROR)" $(2)/extraction.txt | tail -10; \
	  echo "FAIL fill timing of $(1): the extraction failed"; exit 1; }
	@grep -h "total net capacitance" $(2)/extraction.txt
	@$(foreach corner,$(TIMING_CORNERS),$(call run_timing,scripts/fill_timing.tcl,DESIGN_TOP=$(1) TIMING_CORNER=$(corner) \
	  TIMING_MODES="$(TIMING_MODES)" LIB_FILES="$(call fill_timing_libs_$(1),$(corner))" NETLISTS=$(BUILD)/$(1)/final/$(1).v \
	  SPEF_FILES= SPEF_NO_FILL=$(2)/$(1)_$(corner).spef SPEF_FILL=$(2)/$(1)_$(corner)_fill.spef SDC_DIR=constraints/$(1)) \
	  > $(2)/timing_$(corner).txt 2>&1 || { grep -E "^(FAIL|Error|\[ERROR)" $(2)/timing_$(corner).txt | tail -10; \
	  echo "FAIL fill timing of $(1): the $(corner) timing session failed"; exit 1; };)
endef

.PHONY: fill-timing fill-timing-carrier fill-timing-top
fill-timing-carrier:
	$(call fill_timing_level,dfr_carrier,$(BUILD)/dfr_carrier/fill_timing)

fill-timing-top:
	$(call fill_timing_level,dfr_top,$(BUILD)/dfr_top/fill_timing)

# Both levels run even after one has failed, and the table fails on any number that is missing.
fill-timing:
	@rm -f $(FILL_TIMING_TABLE)
	@failed=""; \
	for target in fill-timing-carrier fill-timing-top; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	tclsh scripts/fill_timing_table.tcl $(FILL_TIMING_TABLE) "$(TIMING_MODES)" $(BUILD)/dfr_carrier/fill_timing \
	  $(BUILD)/dfr_top/fill_timing || failed="$$failed table"; \
	if [ -n "$$failed" ]; then echo "FAIL fill timing:$$failed"; exit 1; fi; \
	echo "fill timing: table in $(FILL_TIMING_TABLE)"

# Every check of this group on both levels, each even after another has failed
PROJECT_CHECKS := check-hold-buffers-carrier check-hold-buffers-top check-scan-chains-carrier check-scan-chains-top \
  check-scan-wiring-carrier check-scan-wiring-top check-scan-wiring-block check-utilization check-channels \
  flat-timing-carrier flat-timing-top check-abstract check-view-timing check-density-markers \
  check-offgrid-pins check-antenna-strict

.PHONY: project-checks
project-checks:
	@failed=""; \
	for check in $(PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "project checks failed:$$failed"; exit 1; fi; \
	echo "project checks: every one passed"

# Cases on which each check must fail
.PHONY: test-check-hold-buffers test-check-scan-chains test-check-scan-wiring test-check-utilization \
  test-check-channels test-flat-timing test-project-checks

# Hold repair that took 12% of the cell area
test-check-hold-buffers: $(CARRIER_ROUTED)
	$(call check_case,check_hold_buffers,add_hold_buffers,dfr_carrier,$<,FAIL hold_buffer_area)

# Chain 2 claimed by the chain file but open in the netlist
test-check-scan-chains: $(CARRIER_FINAL)/dfr_carrier.v
	$(call check_case,check_scan_chains,cut_chain,dfr_carrier,$<,FAIL file_chain_2,CHAIN_FILE=$(CARRIER_CHAINS))

# The routed partition with its chains in a random order, their nets estimated, beside the top's
# own figures: the whole block must fail.
SCAN_WIRING_CASE := $(BUILD)/dfr_carrier/tests/shuffle_chains
test-check-scan-wiring: $(CARRIER_ROUTED)
	@test -e $(TOP_WIRING) || { echo "FAIL test-check-scan-wiring: $(TOP_WIRING) does not exist"; exit 1; }
	@mkdir -p $(dir $(SCAN_WIRING_CASE))
	@$(call run_on_layout,dfr_carrier,$<,tests/cases/check_scan_wiring/shuffle_chains.tcl,SCRIPTS_DIR=scripts \
	  CASE_OUTPUT=$(SCAN_WIRING_CASE).odb) > $(SCAN_WIRING_CASE).log 2>&1 || { tail -20 $(SCAN_WIRING_CASE).log; exit 1; }
	@grep "^shuffled" $(SCAN_WIRING_CASE).log
	@$(call run_on_layout,dfr_carrier,$(SCAN_WIRING_CASE).odb,scripts/check_scan_wiring.tcl,REPORT_DIR=$(dir $(SCAN_WIRING_CASE))) \
	  > $(SCAN_WIRING_CASE).txt 2>&1 || { tail -20 $(SCAN_WIRING_CASE).txt; exit 1; }
	@grep -q "^scan_wiring .* steiner_links=[1-9]" $(SCAN_WIRING_CASE).txt || { echo "the shuffled chains were not estimated"; exit 1; }
	@grep -E "^(scan wire|  steiner|PASS)" $(SCAN_WIRING_CASE).txt
	@if tclsh scripts/check_scan_wiring_block.tcl $(SCAN_WIRING_CASE).txt $(TOP_WIRING) > $(SCAN_WIRING_CASE)_block.txt 2>&1; then \
	  echo "check_scan_wiring_block passed the shuffled chains"; exit 1; fi
	@grep -q "^FAIL scan_wiring_block: .* of the block's signal wire" $(SCAN_WIRING_CASE)_block.txt \
	  || { echo "check_scan_wiring_block failed for another reason"; cat $(SCAN_WIRING_CASE)_block.txt; exit 1; }
	@grep -E "^(dfr_|FAIL)" $(SCAN_WIRING_CASE)_block.txt
	@echo "check_scan_wiring_block rejects the shuffled chains"

# A partition with 58% of its free core in cells
test-check-utilization: $(CARRIER_ROUTED)
	$(call check_case,check_utilization,add_cells,dfr_carrier,$<,FAIL utilization)

# A channel of 60 um at the top
test-check-channels:
	@test -e $(TOP_PLACED).odb || { echo "FAIL test-check-channels: $(TOP_PLACED).odb does not exist"; exit 1; }
	$(call check_case,check_channels,widen_channel,dfr_top,$(TOP_LATEST),FAIL channel)

# The partition's functional mode with the core clock at twice its rate
FLAT_TIMING_CASE := $(BUILD)/dfr_carrier/tests/fast_clock.txt
test-flat-timing: $(CARRIER_TIMING_INPUTS)
	@mkdir -p $(dir $(FLAT_TIMING_CASE))
	@if $(call run_timing,scripts/flat_timing.tcl,DESIGN_TOP=dfr_carrier TIMING_CORNER=slow TIMING_MODE=func \
	  LIB_FILES="$(LIB_slow) $(SRAM_LIB_slow)" NETLISTS=$(CARRIER_FINAL)/dfr_carrier.v \
	  SPEF_FILES="$(call carrier_parasitics,slow)" SDC_DIR=tests/cases/flat_timing) > $(FLAT_TIMING_CASE) 2>&1; then \
	  echo "flat_timing passed the doubled clock"; exit 1; fi
	@grep -q "^FAIL setup func slow" $(FLAT_TIMING_CASE) || { echo "flat_timing failed for another reason"; tail -20 $(FLAT_TIMING_CASE); exit 1; }
	@grep "^FAIL" $(FLAT_TIMING_CASE)
	@echo "flat_timing rejects the doubled clock"

test-project-checks:
	@failed=""; \
	for test in test-check-hold-buffers test-check-scan-chains test-check-scan-wiring test-check-utilization \
	  test-check-channels test-flat-timing test-check-abstract test-check-view-timing \
	  test-check-density-markers test-density-windows test-check-offgrid-pins test-check-antenna-strict test-signoff-summary; do \
	  $(MAKE) --no-print-directory $$test || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "cases not rejected:$$failed"; exit 1; fi; \
	echo "every check rejects its case"

# Simulation of the final netlists
# Each run reads the final netlists as the flow left them and never starts the flow. It passes only
# when the simulator ends cleanly and the testbench's last line says passed, so a missing netlist,
# a crash or an unknown value fails it. The partition is simulated from its own final netlist, in
# the top too.
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODEL := $(KIT_MODELS)/sg13g2_sram/verilog/$(SRAM).v
SRAM_CORE_MODEL := $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CARRIER_NETLIST := $(CARRIER_FINAL)/dfr_carrier.v
TOP_NETLISTS := $(TOP_FINAL)/dfr_top.v $(CARRIER_NETLIST)
SIM_REPORT_LINES := ^(PASS|FAIL|before reset|outputs checked|checked every|data outputs|capture|BIST|scan shift of|reset check of|tap check of)

# Run $(2) of level $(3) with testbench top $(4) from the files $(5) and include folders $(6), into
# report $(7), on the inputs $(1), which must exist. The shell variables status and seconds hold
# the outcome.
define netlist_sim_run
	for input in $(1); do \
	  if [ ! -e $$input ]; then echo "FAIL $(2) of $(3): $$input does not exist"; exit 1; fi; \
	done; \
	mkdir -p $(dir $(strip $(7))); \
	for netlist in $(filter %.v,$(1)); do echo "$(2) of $(3) on $$netlist, sha256 $$(sha256sum $$netlist | cut -c1-12)"; done; \
	start=$$SECONDS; \
	$(call run_netlist_sim,$(4),$(5),$(6)) > $(strip $(7)) 2>&1; \
	status=$$?; \
	seconds=$$((SECONDS - start))
endef

# The run above, which must pass
define netlist_sim
	@$(call netlist_sim_run,$(1),$(2),$(3),$(4),$(5),$(6),$(7)); \
	grep -E "$(SIM_REPORT_LINES)" $(7); \
	if [ $$status -eq 0 ] && grep -q "^$(2) of $(3): passed" $(7); then \
	  echo "PASS $(2) of $(3): simulation of $$seconds s"; \
	else \
	  echo "FAIL $(2) of $(3): simulation of $$seconds s ended with exit $$status, see $(7)"; tail -5 $(7); exit 1; \
	fi
endef

# The run above on a spoiled input, which must fail with a line that begins with $(8)
define netlist_sim_case
	@$(call netlist_sim_run,$(1),$(2),$(3),$(4),$(5),$(6),$(7)); \
	if [ $$status -eq 0 ] && grep -q "^$(2) of $(3): passed" $(7); then echo "$(2) passed a spoiled input"; exit 1; fi; \
	grep -q "^$(8)" $(7) || { echo "$(2) failed the spoiled input for another reason"; tail -20 $(7); exit 1; }; \
	grep -E "^FAIL" $(7); \
	echo "$(2) rejects the spoiled input ($$seconds s)"
endef

# Per-chain expectations of level $(1) from the chain files $(2), into $(3)/scan_expect.svh
define scan_expect
	@mkdir -p $(3)
	@tclsh scripts/scan_expect.tcl $(firstword $(2)) $(3)/scan_expect.svh $(word 2,$(2))
endef

.PHONY: sim-scan-carrier sim-scan-top sim-reset-top sim-tap-top netlist-sims

# Scan shift and capture through every chain, with the SRAM enables watched
SCAN_BENCH := tests/scan/dfr_sram_enable_probe.sv
CARRIER_SCAN_DIR := $(BUILD)/dfr_carrier/sim/scan
TOP_SCAN_DIR := $(BUILD)/dfr_top/sim/scan

sim-scan-carrier:
	@test -e $(CARRIER_CHAINS) || { echo "FAIL scan shift of dfr_carrier: $(CARRIER_CHAINS) does not exist"; exit 1; }
	$(call scan_expect,dfr_carrier,$(CARRIER_CHAINS),$(CARRIER_SCAN_DIR))
	$(call netlist_sim,$(CARRIER_NETLIST) $(CARRIER_CHAINS),scan shift,dfr_carrier,dfr_carrier_scan_tb, \
	  tests/scan/dfr_carrier_scan_tb.sv $(SCAN_BENCH) $(CARRIER_NETLIST) $(CELL_MODELS) $(SRAM_MODEL) $(SRAM_CORE_MODEL), \
	  $(CARRIER_SCAN_DIR) tests/scan,$(BUILD)/dfr_carrier/reports/sim_scan.txt)

sim-scan-top:
	@test -e $(TOP_CHAINS) -a -e $(CARRIER_CHAINS) || { echo "FAIL scan shift of dfr_top: a chain file does not exist"; exit 1; }
	$(call scan_expect,dfr_top,$(TOP_CHAINS) $(CARRIER_CHAINS),$(TOP_SCAN_DIR))
	$(call netlist_sim,$(TOP_NETLISTS) $(TOP_CHAINS) $(CARRIER_CHAINS),scan shift,dfr_top,dfr_top_scan_tb, \
	  tests/scan/dfr_top_scan_tb.sv $(SCAN_BENCH) tests/netlist/dfr_tap_driver.sv $(TOP_NETLISTS) $(CELL_MODELS) \
	  $(SRAM_MODEL) $(SRAM_CORE_MODEL),$(TOP_SCAN_DIR) tests/scan,$(BUILD)/dfr_top/reports/sim_scan.txt)

# Four-state reset of the top: no control output unknown after reset
sim-reset-top:
	$(call netlist_sim,$(TOP_NETLISTS),reset check,dfr_top,dfr_top_reset_tb, \
	  tests/netlist/dfr_top_reset_tb.sv $(TOP_NETLISTS) $(CELL_MODELS) $(SRAM_MODEL) $(SRAM_CORE_MODEL),, \
	  $(BUILD)/dfr_top/reports/sim_reset.txt)

# TAP instructions and a full BIST run of the sixteen banks
TAP_BENCH := tests/netlist/dfr_top_tap_tb.sv tests/netlist/dfr_tap_driver.sv

sim-tap-top:
	$(call netlist_sim,$(TOP_NETLISTS),tap check,dfr_top,dfr_top_tap_tb, \
	  $(TAP_BENCH) $(TOP_NETLISTS) $(CELL_MODELS) $(SRAM_MODEL) $(SRAM_CORE_MODEL),,$(BUILD)/dfr_top/reports/sim_tap.txt)

NETLIST_SIMS := sim-scan-carrier sim-scan-top sim-reset-top sim-tap-top

netlist-sims:
	@failed=""; \
	for check in $(NETLIST_SIMS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "netlist simulations failed:$$failed"; exit 1; fi; \
	echo "netlist simulations: every one passed"

# Power from simulated activity, an estimate of our own beside sign-off's
# Sign-off counts power at BIST. For the integration notes the whole block's power is also
# estimated at the functional workload: the testbench's sustained run ("workload") on both final
# netlists, with every net's activity dumped over a window of steady traffic, and the BIST run
# over a window of the BIST, which compares the estimate with sign-off's figure. Both levels'
# netlists are read as one design at the typical corner with their extracted parasitics.
# Windows (ns): in the workload run all four carriers take a symbol nearly every cycle from 25 us
# to 425 us. From 325 to 375 us the decoder ports deliver 4,014 words, 0.94 a cycle against 0.61
# over the whole run (the PROFILE lines of the run's log give each 25 us, counted up to the time
# printed). The BIST runs from about 7 us to 548 us.
POWER_DIR := $(BUILD)/dfr_top/power
POWER_WINDOW_workload := 325000 375000
POWER_WINDOW_mbist := 250000 300000
POWER_BENCH := rtl/dfr_pkg.sv tb/dfr_model_pkg.sv tb/dfr_tb_pkg.sv tb/dfr_tb_ahb.sv tb/dfr_tb_tap.sv \
  tb/dfr_tb_source.sv tb/dfr_tb_sink.sv tb/dfr_tb.sv tests/power/dfr_activity_dump.sv tests/power/dfr_power_tb.sv
POWER_LIBS := $(LIB_typ) $(SRAM_LIB_typ)

.PHONY: power-estimate test-power-estimate
# The VCD files are kept for the test below, which reads the workload's again.
.PRECIOUS: $(POWER_DIR)/%.vcd
# The final netlists are not rebuilt from here: the run fails if one is missing. The runs and the
# analysis are redone when the netlists' or parasitics' content changes.
$(POWER_DIR)/netlists.sum: FORCE
	$(call input_sum,$@,$(TOP_NETLISTS) $(TOP_FINAL)/dfr_top_typ.spef $(CARRIER_FINAL)/dfr_carrier_typ.spef,power)

$(POWER_DIR)/%.vcd: $(POWER_BENCH) $(POWER_DIR)/netlists.sum
	@mkdir -p $(@D)
	@rm -f $@ $(@D)/$*.full.vcd
	@$(call netlist_sim_run,$(TOP_NETLISTS),power run $*,dfr_top,dfr_power_tb, \
	  $(POWER_BENCH) $(TOP_NETLISTS) $(CELL_MODELS) $(SRAM_MODEL) $(SRAM_CORE_MODEL) +test=$* +period_ns=11.764 \
	  +dump_from_ns=$(word 1,$(POWER_WINDOW_$*)) +dump_to_ns=$(word 2,$(POWER_WINDOW_$*)) +dump_file=$(@D)/$*.full.vcd \
	  +profile_ns=25000,tb,$(@D)/$*.sim.txt); \
	if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $(@D)/$*.sim.txt || [ $$(grep -c "^DUMP " $(@D)/$*.sim.txt) -ne 2 ]; then \
	  echo "FAIL power run $*: the bench did not pass with its window dumped ($$seconds s), see $(@D)/$*.sim.txt"; \
	  tail -5 $(@D)/$*.sim.txt; exit 1; \
	fi; \
	echo "PASS power run $* of dfr_top: bench passed, window dumped ($$seconds s)"
	@python3 scripts/vcd_window.py $(@D)/$*.full.vcd $@
	@rm -f $(@D)/$*.full.vcd

$(POWER_DIR)/%.csv: $(POWER_DIR)/%.vcd scripts/activity_power.tcl $(POWER_DIR)/netlists.sum
	@$(call run_timing,scripts/activity_power.tcl,DESIGN_TOP=dfr_top LIB_FILES="$(POWER_LIBS)" \
	  NETLISTS="$(CARRIER_FINAL)/dfr_carrier.v $(TOP_FINAL)/dfr_top.v" SPEF_FILES="$(call top_parasitics,typ)" \
	  SDC_FILE=constraints/dfr_top/func.sdc VCD_FILE=$< VCD_SCOPE=dfr_power_tb/bench/dut RESULT=$@) \
	  > $(POWER_DIR)/$*.power.txt 2>&1 || { tail -20 $(POWER_DIR)/$*.power.txt; exit 1; }
	@grep "^activity_power: total" $(POWER_DIR)/$*.power.txt

power-estimate: $(POWER_DIR)/workload.csv $(POWER_DIR)/mbist.csv

# The workload's activity read under the testbench's scope instead of the design's: no pin of the
# design gets its activity from the file, and the script must fail
test-power-estimate: $(POWER_DIR)/workload.vcd
	@$(call run_timing,scripts/activity_power.tcl,DESIGN_TOP=dfr_top LIB_FILES="$(POWER_LIBS)" \
	  NETLISTS="$(CARRIER_FINAL)/dfr_carrier.v $(TOP_FINAL)/dfr_top.v" SPEF_FILES="$(call top_parasitics,typ)" \
	  SDC_FILE=constraints/dfr_top/func.sdc VCD_FILE=$< VCD_SCOPE=dfr_power_tb/bench RESULT=$(POWER_DIR)/wrong_scope.csv) \
	  > $(POWER_DIR)/wrong_scope.txt 2>&1 && { echo "activity_power passed a VCD file read under the wrong scope"; exit 1; }; \
	grep "^FAIL activity_power" $(POWER_DIR)/wrong_scope.txt || { echo "activity_power failed for another reason"; tail -5 $(POWER_DIR)/wrong_scope.txt; exit 1; }; \
	echo "activity_power rejects the VCD file read under the wrong scope"

# Spoiled inputs on which each simulation must fail
.PHONY: test-sim-scan test-sim-reset test-sim-tap test-netlist-sims

# Chain 2 of the partition passes by its 600th flop, one short of its file
SKIP_FLOP_CASE := $(BUILD)/dfr_carrier/tests/skip_flop
test-sim-scan:
	@test -e $(CARRIER_NETLIST) -a -e $(CARRIER_CHAINS) || { echo "FAIL test-sim-scan: the partition's netlist or chain file does not exist"; exit 1; }
	@mkdir -p $(dir $(SKIP_FLOP_CASE))
	@tclsh tests/cases/sim_scan/skip_flop.tcl $(CARRIER_NETLIST) $(CARRIER_CHAINS) $(SKIP_FLOP_CASE).v
	$(call scan_expect,dfr_carrier,$(CARRIER_CHAINS),$(CARRIER_SCAN_DIR))
	$(call netlist_sim_case,$(SKIP_FLOP_CASE).v,scan shift,dfr_carrier,dfr_carrier_scan_tb, \
	  tests/scan/dfr_carrier_scan_tb.sv $(SCAN_BENCH) $(SKIP_FLOP_CASE).v $(CELL_MODELS) $(SRAM_MODEL) $(SRAM_CORE_MODEL), \
	  $(CARRIER_SCAN_DIR) tests/scan,$(SKIP_FLOP_CASE).txt,FAIL chain 2: the pattern arrives after 1171 shift cycles)

# The flop behind dec1_last without its reset, behind a clock gate that stays closed at rest
DROP_RESET_CASE := $(BUILD)/dfr_top/tests/drop_reset
DROP_RESET_FLOP := u_xbar.g_port[1].u_fifo.out_last$$_DFF_PP0_
test-sim-reset:
	@test -e $(TOP_FINAL)/dfr_top.v || { echo "FAIL test-sim-reset: $(TOP_FINAL)/dfr_top.v does not exist"; exit 1; }
	@mkdir -p $(dir $(DROP_RESET_CASE))
	@tclsh tests/cases/sim_reset/drop_reset.tcl $(TOP_FINAL)/dfr_top.v '$(DROP_RESET_FLOP)' $(DROP_RESET_CASE).v
	$(call netlist_sim_case,$(DROP_RESET_CASE).v $(CARRIER_NETLIST),reset check,dfr_top,dfr_top_reset_tb, \
	  tests/netlist/dfr_top_reset_tb.sv $(DROP_RESET_CASE).v $(CARRIER_NETLIST) $(CELL_MODELS) $(SRAM_MODEL) \
	  $(SRAM_CORE_MODEL),,$(DROP_RESET_CASE).txt,FAIL dec1_last: unknown)

# Macro 9 with one cell stuck at 1, which the BIST must report by macro, address and bit
STUCK_BIT_CASE := $(BUILD)/dfr_top/tests/stuck_bit
test-sim-tap:
	$(call netlist_sim_case,$(TOP_NETLISTS),tap check,dfr_top,dfr_top_tap_tb, \
	  $(TAP_BENCH) $(TOP_NETLISTS) $(CELL_MODELS) tests/cases/sim_tap/stuck_bit_sram.sv $(SRAM_CORE_MODEL),, \
	  $(STUCK_BIT_CASE).txt,FAIL BIST did not pass: macro 9$(comma) address 0x2a5$(comma) bit 37)

test-netlist-sims:
	@failed=""; \
	for test in test-sim-scan test-sim-reset test-sim-tap; do \
	  $(MAKE) --no-print-directory $$test || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "spoiled inputs not rejected:$$failed"; exit 1; fi; \
	echo "every netlist simulation rejects its spoiled input"

# The testbench's SRAM model against the kit's functional model
# Sign-off's simulations use the testbench's model, which can hold cells stuck. With no cell stuck,
# both must give the same read data in every cycle of random accesses through both ports.
SRAM_MODEL_CHECK := $(BUILD)/tests/sram_model
SRAM_MODEL_BENCH := rtl/dfr_pkg.sv tb/dfr_model_pkg.sv tb/dfr_tb_pkg.sv
.PHONY: check-sram-model test-check-sram-model

define sram_lockstep
	@mkdir -p $(SRAM_MODEL_CHECK)
	@$(call run_netlist_sim,dfr_sram_model_tb,$(SRAM_MODEL_BENCH) $(1) $(SRAM_CORE_MODEL) \
	  tests/sram_model/dfr_sram_model_tb.sv,) > $(2) 2>&1; echo "exit $$?" >> $(2)
endef

check-sram-model:
	$(call sram_lockstep,tb/dfr_sram_model.sv,$(SRAM_MODEL_CHECK)/lockstep.txt)
	@grep -E "^(sram model|FAIL)" $(SRAM_MODEL_CHECK)/lockstep.txt
	@grep -q "^exit 0$$" $(SRAM_MODEL_CHECK)/lockstep.txt && grep -q "^sram model lockstep: passed" $(SRAM_MODEL_CHECK)/lockstep.txt

# A model whose read during a write returns the old word, not the one written
test-check-sram-model:
	@mkdir -p $(SRAM_MODEL_CHECK)
	@sed 's/read_word <= (memory\[address\] & ~mask) | (data & mask);/read_word <= memory[address];/' \
	  tb/dfr_sram_model.sv > $(SRAM_MODEL_CHECK)/spoiled_model.sv
	@! cmp -s tb/dfr_sram_model.sv $(SRAM_MODEL_CHECK)/spoiled_model.sv || { echo "the spoiled model is unchanged"; exit 1; }
	$(call sram_lockstep,$(SRAM_MODEL_CHECK)/spoiled_model.sv,$(SRAM_MODEL_CHECK)/spoiled.txt)
	@if grep -q "^sram model lockstep: passed" $(SRAM_MODEL_CHECK)/spoiled.txt; then \
	  echo "the lockstep passed a spoiled model"; exit 1; fi
	@grep -q "^FAIL sram model lockstep" $(SRAM_MODEL_CHECK)/spoiled.txt || \
	  { echo "the lockstep failed for another reason"; tail -5 $(SRAM_MODEL_CHECK)/spoiled.txt; exit 1; }
	@grep "^FAIL sram model" $(SRAM_MODEL_CHECK)/spoiled.txt
	@echo "the lockstep rejects the spoiled model"

# Sign-off
# The partition runs whole first, because the top's levels, lvs and drc checks read its report, and
# lvs and drc then take the passed partition as a black box. The top then runs whole, and is OPEN
# while its tool: rows stand. Then come the stand-ins for those rows, the project's checks and the
# netlist simulations. Every step runs even after another has failed.
SIGNOFF_THREADS := 8
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_BUILD := carrier-final carrier-views carrier-spef top-final handoff doc-pins doc-scan doc-clock-gating
SIGNOFF_SCRIPTS := check-density-markers density-windows check-offgrid-pins project-checks netlist-sims
TOP_SIGNOFF_OUT := $(SIGNOFF_OUT)/dfr_top

# Run $(1) of configuration $(2) with options $(3) into folder $(4), and its summary against verdict $(5)
signoff_part = start=$$SECONDS; \
  signoff run signoff/$(2).toml $(3) --out $(4) > $(4).log 2>&1; \
  echo "signoff: $(1) took $$((SECONDS - start)) s (log $(4).log)"; \
  python3 scripts/signoff_summary.py $(4)/report.json $(1) $(5) || failed="$$failed $(1)"

.PHONY: signoff
signoff:
	@for target in $(SIGNOFF_BUILD); do \
	  $(MAKE) --no-print-directory $$target || { echo "signoff: $$target could not be built"; exit 1; }; \
	done
	@mkdir -p $(SIGNOFF_OUT)
	@failed=""; \
	$(call signoff_part,dfr_carrier,dfr_carrier,-j $(SIGNOFF_THREADS),$(SIGNOFF_OUT)/dfr_carrier,PASS); \
	$(call signoff_part,dfr_top,dfr_top,-j $(SIGNOFF_THREADS),$(TOP_SIGNOFF_OUT),OPEN); \
	for target in $(SIGNOFF_SCRIPTS); do \
	  start=$$SECONDS; \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	  echo "signoff: $$target took $$((SECONDS - start)) s"; \
	done; \
	open=$$(grep -c "^dfr_top:" signoff/pending); \
	echo "signoff: the top is not signed off while signoff/pending holds its $$open rows"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: dfr_carrier SIGNOFF PASS, dfr_top open only on tool: rows, every project check passed"

# A failed item with no pending row, and a whole run that is only OPEN
SUMMARY_CASE := $(BUILD)/tests/signoff_summary
.PHONY: test-signoff-summary
test-signoff-summary:
	@mkdir -p $(SUMMARY_CASE)
	@python3 tests/cases/signoff_summary/make_reports.py $(SUMMARY_CASE)
	@python3 scripts/signoff_summary.py $(SUMMARY_CASE)/listed.json listed PARTIAL > $(SUMMARY_CASE)/listed.txt 2>&1 \
	  || { echo "signoff_summary failed a run whose failure is listed"; cat $(SUMMARY_CASE)/listed.txt; exit 1; }
	@if python3 scripts/signoff_summary.py $(SUMMARY_CASE)/unlisted.json unlisted PARTIAL > $(SUMMARY_CASE)/unlisted.txt 2>&1; then \
	  echo "signoff_summary passed a failure with no pending row"; exit 1; fi
	@grep -q "^FAIL unlisted: drc:rule/M1.b fail" $(SUMMARY_CASE)/unlisted.txt || { echo "signoff_summary failed for another reason"; cat $(SUMMARY_CASE)/unlisted.txt; exit 1; }
	@if python3 scripts/signoff_summary.py $(SUMMARY_CASE)/listed.json whole PASS > $(SUMMARY_CASE)/whole.txt 2>&1; then \
	  echo "signoff_summary passed a run that is not SIGNOFF PASS"; exit 1; fi
	@grep -q "^FAIL whole: the verdict is PARTIAL, not PASS" $(SUMMARY_CASE)/whole.txt || { echo "signoff_summary failed for another reason"; cat $(SUMMARY_CASE)/whole.txt; exit 1; }
	@python3 scripts/signoff_summary.py $(SUMMARY_CASE)/open_listed.json open_listed OPEN > $(SUMMARY_CASE)/open_listed.txt 2>&1 \
	  || { echo "signoff_summary failed an OPEN run whose failure is listed"; cat $(SUMMARY_CASE)/open_listed.txt; exit 1; }
	@if python3 scripts/signoff_summary.py $(SUMMARY_CASE)/open_unlisted.json open_unlisted OPEN > $(SUMMARY_CASE)/open_unlisted.txt 2>&1; then \
	  echo "signoff_summary passed an OPEN run with a failure that has no pending row"; exit 1; fi
	@grep -q "^FAIL open_unlisted: drc:rule/M1.b fail" $(SUMMARY_CASE)/open_unlisted.txt || { echo "signoff_summary failed for another reason"; cat $(SUMMARY_CASE)/open_unlisted.txt; exit 1; }
	@grep -h "^FAIL" $(SUMMARY_CASE)/unlisted.txt $(SUMMARY_CASE)/whole.txt $(SUMMARY_CASE)/open_unlisted.txt
	@echo "signoff_summary rejects an unlisted failure in a run of some checks and in a whole run, and a verdict short of PASS"

# Continuous integration
# The steps run in this order, each one even after another has failed, so that one run shows
# every fault, and the target fails if any step did. The top is judged early on its synthesized
# netlist until CI places it.
CI_SIGNOFF_CHECKS := lock,design,bench,coverage
# The top's mutants are drawn over every module of the RTL, the partition's over its own; CI runs
# the top's, and the partition's run with the whole sign-off.
CI_TOP_SIGNOFF_CHECKS := $(CI_SIGNOFF_CHECKS),mutants
CI_OUT := $(BUILD)/signoff/ci
TOP_EARLY_INPUT := $(BUILD)/dfr_top/synth/dfr_top.v
CI_STEPS := ci-function check-sram-model test-check-sram-model dfr_carrier-global_place carrier check-floorplan test-check-floorplan \
  equiv-carrier test-equiv-carrier ci-early-carrier carrier-views ci-early-top

.PHONY: ci ci-tools ci-function ci-signoff-carrier ci-signoff-top ci-early-carrier ci-early-top
ci:
	@failed=""; \
	for step in $(CI_STEPS); do \
	  start=$$SECONDS; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	  echo "ci: $$step took $$((SECONDS - start)) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "ci: failed:$$failed"; exit 1; fi; \
	echo "ci: every step passed"

ci-tools:
	@for program in $(SYNTH_TOOL) $(LAYOUT_TOOL) $(EQUIV_TOOL) signoff openroad; do \
	  command -v $$program > /dev/null || { echo "ci: $$program is not installed"; exit 1; }; \
	done

# The function checks need only the sources, so both levels run side by side, each with its own
# log, which is printed once both have ended.
ci-function:
	@mkdir -p $(CI_OUT)
	@$(MAKE) --no-print-directory ci-signoff-carrier > $(CI_OUT)/carrier.log 2>&1 & carrier=$$!; \
	$(MAKE) --no-print-directory ci-signoff-top > $(CI_OUT)/top.log 2>&1 & top=$$!; \
	wait $$carrier; carrier_status=$$?; wait $$top; top_status=$$?; \
	cat $(CI_OUT)/carrier.log $(CI_OUT)/top.log; \
	test $$carrier_status -eq 0 && test $$top_status -eq 0

ci-signoff-carrier:
	signoff run signoff/dfr_carrier.toml -j $(CI_CARRIER_THREADS) --only $(CI_SIGNOFF_CHECKS) --out $(CI_OUT)/dfr_carrier

ci-signoff-top:
	signoff run signoff/dfr_top.toml -j $(CI_TOP_THREADS) --only $(CI_TOP_SIGNOFF_CHECKS) --out $(CI_OUT)/dfr_top

ci-early-carrier: $(CARRIER_PLACED).def
	signoff run signoff/dfr_carrier.toml -j $(THREADS) --early $< --out $(CI_OUT)/dfr_carrier.early

# The top's timing reads the partition's views at every corner, typical included.
ci-early-top: $(TOP_EARLY_INPUT) carrier-views
	signoff run signoff/dfr_top.toml -j $(THREADS) --early $< --out $(CI_OUT)/dfr_top.early

FORCE:

clean:
	rm -rf $(BUILD)/dfr_carrier $(BUILD)/dfr_top
