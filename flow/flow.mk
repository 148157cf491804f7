# ===========================================================================
# flow.mk  Synthesis, floorplan and placement targets of cte
# ===========================================================================

include tools/tools.mk

BUILD_DIR   ?= build/cte
export BUILD_DIR

RTL_SOURCES := rtl/cte_pkg.sv $(filter-out rtl/cte_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC    := constraints/func.sdc

# A speed grade's build names its own constraints and options file on make's
# command line (flow/grade.mk); release 1.0 and its ECO have none.
FLOW_OPTIONS ?=
STAGE_SETUP := flow/setup.tcl $(FLOW_OPTIONS)
export FUNC_SDC FLOW_OPTIONS

.PHONY: synth floorplan place flow-ci

synth:     $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/pdn.odb
place:     $(BUILD_DIR)/place.def

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------
# A stage is redone when the content of its inputs changes, not their dates.
# Each stamp is checked on every call and rewritten only on a change.
STAMPS := $(BUILD_DIR)/stamps
STAMP  := flow/stamp.sh

.PHONY: stamp-always
stamp-always:

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
$(STAMPS)/synth: stamp-always
	@$(STAMP) $@ $(RTL_SOURCES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk

$(BUILD_DIR)/synth.v: $(STAMPS)/synth
	rm -rf $(BUILD_DIR)/stages
	mkdir -p $(BUILD_DIR)/reports $(BUILD_DIR)/logs
	$(SYNTHESIS) $(BUILD_DIR) $(FUNC_SDC) $(RTL_SOURCES) > $(BUILD_DIR)/logs/synth.log 2>&1 \
	  || (tail -20 $(BUILD_DIR)/logs/synth.log; exit 1)

# ---------------------------------------------------------------------------
# Manufacturability rules
# ---------------------------------------------------------------------------
# Generated from the installed kit at every build, before the floorplan.
RULE_FILES := $(addprefix $(BUILD_DIR)/rules/,padding.tcl m7_tracks.tcl clock_layers.tcl)

$(STAMPS)/rules: stamp-always
	@$(STAMP) $@ flow/rules/make_rules.tcl tools/tools.mk

$(RULE_FILES) &: $(STAMPS)/rules
	mkdir -p $(BUILD_DIR)/rules $(BUILD_DIR)/logs
	RULES_DIR=$(BUILD_DIR)/rules $(LAYOUT) flow/rules/make_rules.tcl > $(BUILD_DIR)/logs/rules.log 2>&1 \
	  || (tail -20 $(BUILD_DIR)/logs/rules.log; exit 1)

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------
# Each stage reads the database of the one before and writes its own.
define layout_stage
$(STAMPS)/$(1): stamp-always $(2)
	@$(STAMP) $$@ flow/$(1).tcl $(STAGE_SETUP) tools/tools.mk $(2)

$(BUILD_DIR)/$(1).odb: $(STAMPS)/$(1)
	mkdir -p $(BUILD_DIR)/reports $(BUILD_DIR)/logs
	$(LAYOUT) flow/$(1).tcl > $(BUILD_DIR)/logs/$(1).log 2>&1 \
	  || (tail -20 $(BUILD_DIR)/logs/$(1).log; exit 1)
endef

$(eval $(call layout_stage,floorplan,$(BUILD_DIR)/synth.v $(FUNC_SDC) $(RULE_FILES)))
$(eval $(call layout_stage,pdn,$(BUILD_DIR)/floorplan.odb))
$(eval $(call layout_stage,scan_swap,$(BUILD_DIR)/pdn.odb))
$(eval $(call layout_stage,global_place,$(BUILD_DIR)/scan_swap.odb $(FUNC_SDC) $(RULE_FILES)))
$(eval $(call layout_stage,scan_stitch,$(BUILD_DIR)/global_place.odb))
$(eval $(call layout_stage,detail_place,$(BUILD_DIR)/scan_stitch.odb $(FUNC_SDC) $(RULE_FILES)))

$(BUILD_DIR)/place.def: $(BUILD_DIR)/detail_place.odb

# ---------------------------------------------------------------------------
# CI
# ---------------------------------------------------------------------------
# Through global placement with the chains stitched and legalized, from a
# clean build folder. Any stage error, unconstrained endpoint, open supply
# or unmatched constraint fails it.
flow-ci:
	rm -rf $(BUILD_DIR)/synth.v $(BUILD_DIR)/*.odb $(BUILD_DIR)/*.def
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) place
	$(CHECK_LOG) $(addprefix $(BUILD_DIR)/logs/,floorplan.log global_place.log detail_place.log)
