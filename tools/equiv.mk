# ===========================================================================
# equiv.mk  Equivalence check of the placed netlist
# ===========================================================================

EQUIV_DIR    ?= $(BUILD_DIR)/equiv
EQUIV_JOB    := tools/equiv_job.sh
EQUIV_MACROS := fakeregfile_128x64 fakeregfile_64x64
MACRO_MODELS := $(addprefix models/,$(addsuffix .v,$(EQUIV_MACROS)))

.PHONY: equiv

# Written with the placed database
$(BUILD_DIR)/place.v: $(BUILD_DIR)/detail_place.odb

equiv: $(BUILD_DIR)/detail_place.odb $(BUILD_DIR)/place.v
	MACROS="$(EQUIV_MACROS)" $(EQUIV_JOB) $(EQUIV_DIR) $(BUILD_DIR)/place.v \
	  $(BUILD_DIR)/stages $(RTL_SOURCES) $(MACRO_MODELS)
