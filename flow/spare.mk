# ===========================================================================
# spare.mk  Spare cells in the 900 MHz layout, release 1.3
# ===========================================================================

# Release 1.2's routed database with groups of spare cells added by the
# spare stage, then filled and streamed by release 1.0's scripts into a
# build folder of its own.
SPARE_DIR    := build/cte_spare
SPARE_FINAL  := $(SPARE_DIR)/final
SPARE_DESIGN := $(SPARE_DIR)/design.json

.PHONY: spare-source spare-layout spare-final spare-image spare-trial

spare-source: $(SPARE_DESIGN)
spare-layout: $(SPARE_DIR)/eco.odb
spare-final:  $(SPARE_FINAL)/cte.def $(SPARE_FINAL)/cte.gds

# ---------------------------------------------------------------------------
# Design description
# ---------------------------------------------------------------------------
# Release 1.2's, since the function, clock and constraints are its own
$(SPARE_DESIGN): $(GRADE_DESIGN)
	mkdir -p $(SPARE_DIR)
	cp $< $@

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
$(SPARE_DIR)/stamps/spare: stamp-always $(GRADE_DIR)/eco.odb
	@$(STAMP) $@ flow/spare.tcl $(STAGE_SETUP) $(GRADE_OPTIONS) $(BACKEND_SETUP) tools/tools.mk \
	  $(GRADE_SDC) $(GRADE_DIR)/eco.odb $(GRADE_DIR)/scan_chains.txt $(addprefix $(GRADE_DIR)/rules/,padding.tcl m7_tracks.tcl clock_layers.tcl)

$(SPARE_DIR)/eco.odb: $(SPARE_DIR)/stamps/spare
	mkdir -p $(SPARE_DIR)/reports $(SPARE_DIR)/logs
	rm -rf $(SPARE_DIR)/rules
	cp -r $(GRADE_DIR)/rules $(SPARE_DIR)/rules
	BUILD_DIR=$(SPARE_DIR) SPARE_BASE=$(GRADE_DIR) FUNC_SDC=$(GRADE_SDC) FLOW_OPTIONS=$(GRADE_OPTIONS) \
	  FLOW_THREADS=8 $(LAYOUT) flow/spare.tcl > $(SPARE_DIR)/logs/spare.log 2>&1 \
	  || (tail -20 $(SPARE_DIR)/logs/spare.log; exit 1)

$(SPARE_DIR)/scan_chains.txt: $(SPARE_DIR)/eco.odb
	@test -f $@

$(SPARE_DIR)/stamps/final: stamp-always $(SPARE_DIR)/eco.odb
	@$(STAMP) $@ flow/final.tcl $(STAGE_SETUP) tools/tools.mk $(SPARE_DIR)/eco.odb

$(SPARE_DIR)/final.odb: $(SPARE_DIR)/stamps/final
	BUILD_DIR=$(SPARE_DIR) $(LAYOUT) flow/final.tcl > $(SPARE_DIR)/logs/final.log 2>&1 \
	  || (tail -20 $(SPARE_DIR)/logs/final.log; exit 1)

$(SPARE_FINAL)/cte.def $(SPARE_FINAL)/cte.v: $(SPARE_DIR)/final.odb
	@test -f $@

$(SPARE_FINAL)/cte.gds: $(SPARE_FINAL)/cte.def $(GDS_MERGE)
	klayout -zz -r $(GDS_MERGE) \
	  -rd design=$< -rd out=$@ -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(KIT_LEFS)" -rd cells="$(KIT_GDS)" -rd black_boxes='fakeregfile_.*' \
	  > $(SPARE_DIR)/logs/merge_gds.log 2>&1 || (tail -20 $(SPARE_DIR)/logs/merge_gds.log; exit 1)

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------
# The die with every spare cell in red
spare-image: doc/layout_spare.png

doc/layout_spare.png: $(SPARE_FINAL)/cte.def scripts/eco_picture.py
	python3 scripts/eco_picture.py $< \
	  $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
	  --added 'spare_*' --out $@

# ---------------------------------------------------------------------------
# Sample fix
# ---------------------------------------------------------------------------
# One row of the transition table changed in a copy of release 1.1's
# patched RTL (RspSHitSE also accepted from device M), synthesized as the
# grade is and compared with release 1.2's routed netlist. The copy stays
# in the build folder. Its patch sizes the bank groups.
SPARE_TRIAL     := $(SPARE_DIR)/trial
SPARE_TRIAL_RTL := $(patsubst $(ECO_SRC)/%,$(SPARE_TRIAL)/src/%,$(ECO_RTL))
SPARE_TRIAL_ROW := s/(device_s || device_e);/(device_s || device_e || device_m);/

spare-trial: $(SPARE_TRIAL)/reports/sample_fix.rpt

$(SPARE_TRIAL)/synth.v: $(ECO_DESIGN) $(SYNTH_SCRIPT) $(GRADE_SDC)
	rm -rf $(SPARE_TRIAL)
	mkdir -p $(SPARE_TRIAL)/src $(SPARE_TRIAL)/reports $(SPARE_TRIAL)/logs
	cp -r $(ECO_SRC)/rtl $(SPARE_TRIAL)/src/
	sed -i '/assign row_rsp_s_hit_se /$(SPARE_TRIAL_ROW)' $(SPARE_TRIAL)/src/rtl/cte_transition.sv
	! diff -q $(ECO_SRC)/rtl/cte_transition.sv $(SPARE_TRIAL)/src/rtl/cte_transition.sv > /dev/null
	$(SYNTHESIS) $(SPARE_TRIAL) $(GRADE_SDC) $(SPARE_TRIAL_RTL) > $(SPARE_TRIAL)/logs/synth.log 2>&1 \
	  || (tail -20 $(SPARE_TRIAL)/logs/synth.log; exit 1)

$(SPARE_TRIAL)/reports/sample_fix.rpt: $(SPARE_TRIAL)/synth.v $(GRADE_FINAL)/cte.v scripts/eco_patch.py
	$(ECO_PATCH) --base $(GRADE_FINAL)/cte.v --new $(SPARE_TRIAL)/synth.v --prefix spare_fix_ \
	  --report $@ --tcl $(SPARE_TRIAL)/sample_fix.tcl
