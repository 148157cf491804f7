# ===========================================================================
# grade.mk  The 900 MHz speed grade of release 1.1, release 1.2
# ===========================================================================

# Release 1.1's function (the patched copy of eco.mk), synthesized and laid
# out anew at a core_clk period of 1.111 ns in release 1.1's outline, with
# its pins and their order. The stage scripts are the flow's own; the grade
# names its constraints and a file of options where it differs, and has a
# build folder of its own.
GRADE          := cte_900
GRADE_DIR      := build/cte_900
GRADE_PERIOD   := 1.111
GRADE_SDC      := constraints/func_900.sdc
GRADE_OPTIONS  := flow/options/cte_900.tcl
GRADE_DESIGN   := $(GRADE_DIR)/design.json
GRADE_FINAL    := $(GRADE_DIR)/final

# The grade's stages run in a make of their own with its settings
GRADE_MAKE      = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
                  BUILD_DIR=$(GRADE_DIR) FUNC_SDC=$(GRADE_SDC) FLOW_OPTIONS=$(GRADE_OPTIONS) \
                  RTL_SOURCES="$(ECO_RTL)"

.PHONY: grade-source grade-synth grade-place grade-route grade-final grade-image

grade-source: $(GRADE_DESIGN)

# ---------------------------------------------------------------------------
# Design description
# ---------------------------------------------------------------------------
$(GRADE_DIR)/stamps/design: stamp-always $(ECO_DESIGN)
	@$(STAMP) $@ $(ECO_DESIGN) $(GRADE_SDC) scripts/grade_design.py

$(GRADE_DESIGN): $(GRADE_DIR)/stamps/design
	python3 scripts/grade_design.py $(ECO_DESIGN) $(GRADE_PERIOD) $(GRADE_SDC) > $@.tmp
	mv $@.tmp $@

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
grade-synth: $(GRADE_DESIGN)
	$(GRADE_MAKE) synth

grade-place: $(GRADE_DESIGN)
	$(GRADE_MAKE) place

grade-route: $(GRADE_DESIGN)
	$(GRADE_MAKE) route

grade-final: $(GRADE_DESIGN)
	$(GRADE_MAKE) final

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------
grade-image: doc/layout_900.png

doc/layout_900.png: grade-final flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT=$(GRADE_FINAL)/cte.def IMAGE=$@ \
	  openroad -no_init -exit flow/layout_image.tcl > $(GRADE_DIR)/logs/layout_image.log 2>&1 \
	  || (tail -20 $(GRADE_DIR)/logs/layout_image.log; exit 1)
