# ===========================================================================
# Makefile  Protocol and bank pipeline model checks
# ===========================================================================

BUILD   ?= ../build/model
RUMUR   ?= rumur
CC      ?= cc
THREADS ?= 4
CFLAGS  ?= -std=c11 -O2 -mcx16
LIMIT   ?= 300

MODELS  := cxl_messages bank_pipeline

.PHONY: all clean pipeline-rules

all: $(MODELS:%=$(BUILD)/%.log)

# ---------------------------------------------------------------------------
# Verifiers
# ---------------------------------------------------------------------------

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run that exceeds the limit fails, and so does any error in the log
$(BUILD)/%.log: $(BUILD)/%.verifier
	@echo "model $*"
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $@.part 2>&1; status=$$?; \
	end=$$(date +%s); \
	mv $@.part $@.run; \
	grep -E "states, .* rules fired" $@.run | sed 's/^[[:space:]]*/  /'; \
	echo "  wall time $$((end - start)) s"; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.run; then \
	  grep -A2 "error trace for the error" $@.run | tail -1; \
	  echo "  FAIL $* (log in $@.run)"; exit 1; \
	fi; \
	mv $@.run $@; echo "  PASS $*"

# ---------------------------------------------------------------------------
# Pipeline rules alone
# ---------------------------------------------------------------------------

# The recovery property fails on the unknown-entry rule of the specification.
# This run sets it aside to show that the pipeline's own rules hold.
$(BUILD)/bank_pipeline_rules.m: bank_pipeline.m | $(BUILD)
	sed 's/^  RECOVERY       : true;/  RECOVERY       : false;/' $< > $@

$(BUILD)/bank_pipeline_rules.c: $(BUILD)/bank_pipeline_rules.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

pipeline-rules: $(BUILD)/bank_pipeline_rules.log

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
