# ===========================================================================
# handoff.mk  Hand-off views of cte for chip integration
# ===========================================================================

HANDOFF_DIR     := build/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_SCRIPT  := flow/handoff.tcl
HANDOFF_INPUTS  := $(BUILD_DIR)/eco.odb $(HANDOFF_SCRIPT) $(STAGE_SETUP) $(BACKEND_SETUP) tools/tools.mk

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,cte.gds cte.lef cte.v cte.sdc cte_rules.rpt) \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/cte_$(corner).lib $(HANDOFF_DIR)/cte_$(corner).spef)

.PHONY: handoff

handoff: $(HANDOFF_VIEWS)
	@echo "Hand-off views in $(HANDOFF_DIR):"
	@cd $(HANDOFF_DIR) && ls -l $(notdir $(HANDOFF_VIEWS))

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
$(HANDOFF_DIR)/cte.gds: $(FINAL_DIR)/cte.gds
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# ---------------------------------------------------------------------------
# Abstract, netlist and constraints
# ---------------------------------------------------------------------------
$(HANDOFF_DIR)/cte.lef $(HANDOFF_DIR)/cte.v $(HANDOFF_DIR)/cte.sdc &: $(HANDOFF_INPUTS) $(FUNC_SDC)
	mkdir -p $(HANDOFF_DIR)/logs
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VIEW=abstract \
	  $(LAYOUT) $(HANDOFF_SCRIPT) > $(HANDOFF_DIR)/logs/abstract.log 2>&1 \
	  || (tail -20 $(HANDOFF_DIR)/logs/abstract.log; exit 1)
	@grep '^handoff:' $(HANDOFF_DIR)/logs/abstract.log

# ---------------------------------------------------------------------------
# Timing views and parasitics
# ---------------------------------------------------------------------------
# The views are written from the functional constraints less the input
# drivers, which the timing model would otherwise count into every arc.
$(HANDOFF_DIR)/views.sdc: $(FUNC_SDC)
	mkdir -p $(HANDOFF_DIR)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	@! grep -q set_driving_cell $@

# One session for each corner
define corner_view
$(HANDOFF_DIR)/cte_$(1).lib $(HANDOFF_DIR)/cte_$(1).spef &: $(HANDOFF_INPUTS) $(HANDOFF_DIR)/views.sdc \
    $(wildcard $(SIGNOFF_SPEF_DIR)/$(1).spef)
	mkdir -p $(HANDOFF_DIR)/logs
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VIEW=$(1) VIEWS_SDC=$(HANDOFF_DIR)/views.sdc \
	  SIGNOFF_SPEF_DIR=$(SIGNOFF_SPEF_DIR) \
	  $(LAYOUT) $(HANDOFF_SCRIPT) > $(HANDOFF_DIR)/logs/view_$(1).log 2>&1 \
	  || (tail -20 $(HANDOFF_DIR)/logs/view_$(1).log; exit 1)
	@grep '^handoff:' $(HANDOFF_DIR)/logs/view_$(1).log
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call corner_view,$(corner))))

# ---------------------------------------------------------------------------
# Rule-check report
# ---------------------------------------------------------------------------
# The report goes out whatever it finds, and make signoff fails on any
# violation. Only a check that cannot run stops the hand-off.
$(HANDOFF_DIR)/cte_rules.rpt: $(FINAL_DIR)/cte.def scripts/check_rules.tcl scripts/layout_common.tcl
	mkdir -p $(HANDOFF_DIR)/logs
	LAYOUT=$< REPORT=$@ $(LAYOUT) scripts/check_rules.tcl > $(HANDOFF_DIR)/logs/rules.log 2>&1; \
	  status=$$?; tail -1 $@ 2>/dev/null; \
	  if [ $$status -gt 1 ]; then tail -20 $(HANDOFF_DIR)/logs/rules.log; rm -f $@; exit 1; fi
