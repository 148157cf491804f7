# ===========================================================================
# Makefile  Build, checks and sign-off of Guingamp-CTE
# ===========================================================================

include flow/flow.mk
include flow/backend.mk
include tools/checks.mk
include tools/equiv.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

SIGNOFF        := signoff
SIGNOFF_CONFIG := signoff/cte.toml
SIGNOFF_OUT    := build/signoff

.PHONY: all test ci bench early model check-floorplan

all: place

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
test: ci

ci: bench flow-ci equiv check-floorplan scan-sim xprop early

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/ci-bench

early: $(BUILD_DIR)/place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/place.def --out $(SIGNOFF_OUT)/ci-early

# Starting utilization and outline on the scan netlist, the rest on the
# placed design
check-floorplan: $(BUILD_DIR)/place.def
	CHECK_GROUPS=outline LAYOUT=$(BUILD_DIR)/scan_swap.def \
	  $(LAYOUT) scripts/check_floorplan.tcl | tee $(BUILD_DIR)/reports/floorplan_start.rpt
	CHECK_GROUPS="macros pins routing_layers scan" LAYOUT=$(BUILD_DIR)/place.def \
	  $(LAYOUT) scripts/check_floorplan.tcl | tee $(BUILD_DIR)/reports/floorplan_placed.rpt

# ---------------------------------------------------------------------------
# Protocol models, outside CI
# ---------------------------------------------------------------------------
model:
	$(MAKE) -C model
