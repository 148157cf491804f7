# ===========================================================================
# tools.mk  Tool commands of the flow
# ===========================================================================

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_THREADS ?= 4

export PLATFORM_DIR FLOW_THREADS

# Synthesis: gatesyn SCRIPT OUT_DIR SDC SOURCES
SYNTHESIS     = gatesyn tools/synth.tcl
SYNTH_SCRIPT  = tools/synth.tcl

# Layout: laypnr runs one stage script and exits
LAYOUT        = laypnr -exit

# Stage log check: unmatched constraint names stop CI
CHECK_LOG     = tools/check_log.sh
