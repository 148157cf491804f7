# ===========================================================================
# checks.mk  Scan shift and four-state simulations of cte
# ===========================================================================

NETLIST      ?= build/cte/scan_stitch.v
SCAN_CHAINS  ?= build/cte/scan_chains.txt
SCAN_SIM_DIR := build/scan_sim
XPROP_DIR    := build/xprop

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CELL_DIR     := $(PLATFORM_DIR)/verilog/stdcell
CELL_FILES   := $(wildcard $(CELL_DIR)/asap7sc7p5t_*.v) $(CELL_DIR)/empty.v
SIM_MACROS   := $(wildcard models/*.v)
SIM_RTL      := rtl/cte_pkg.sv $(filter-out rtl/cte_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Four-state simulation, exit 1 on $error. Netlists run from X with the
# kit's models and no specify blocks.
SIMULATE     := poppy sim
GATE_OPTIONS := -nospecify $(addprefix -v ,$(CELL_FILES))

.PHONY: scan-sim xprop xprop-rtl xprop-netlist

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------
scan-sim:
	@for file in $(NETLIST) $(SCAN_CHAINS) $(CELL_FILES); do \
	  test -r $$file || { echo "scan-sim: $$file is missing"; echo "SCAN FAIL"; exit 1; }; \
	done
	mkdir -p $(SCAN_SIM_DIR)
	tclsh tests/scan/chain_map.tcl $(NETLIST) $(SCAN_CHAINS) $(SCAN_SIM_DIR)/chains.svh
	tclsh tests/scan/cell_flavours.tcl $(NETLIST) $(SCAN_SIM_DIR)/cell_flavours.v $(CELL_FILES)
	$(SIMULATE) $(GATE_OPTIONS) +incdir+$(SCAN_SIM_DIR) --top scan_shift_tb \
	  tests/scan/scan_shift_tb.sv $(NETLIST) $(SCAN_SIM_DIR)/cell_flavours.v $(SIM_MACROS) \
	  2>&1 | tee $(SCAN_SIM_DIR)/scan_sim.log
	@grep -qx 'SCAN PASS' $(SCAN_SIM_DIR)/scan_sim.log

# ---------------------------------------------------------------------------
# Control outputs from an X start
# ---------------------------------------------------------------------------
xprop: xprop-rtl xprop-netlist

xprop-rtl:
	mkdir -p $(XPROP_DIR)
	$(SIMULATE) -v $(CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v --top xprop_tb \
	  tests/xprop/xprop_tb.sv $(SIM_RTL) $(SIM_MACROS) 2>&1 | tee $(XPROP_DIR)/xprop_rtl.log
	@grep -qx 'XPROP PASS' $(XPROP_DIR)/xprop_rtl.log

xprop-netlist:
	@for file in $(NETLIST) $(CELL_FILES); do \
	  test -r $$file || { echo "xprop: $$file is missing"; echo "XPROP FAIL"; exit 1; }; \
	done
	mkdir -p $(XPROP_DIR)
	tclsh tests/scan/cell_flavours.tcl $(NETLIST) $(XPROP_DIR)/cell_flavours.v $(CELL_FILES)
	$(SIMULATE) $(GATE_OPTIONS) --top xprop_tb \
	  tests/xprop/xprop_tb.sv $(NETLIST) $(XPROP_DIR)/cell_flavours.v $(SIM_MACROS) \
	  2>&1 | tee $(XPROP_DIR)/xprop_netlist.log
	@grep -qx 'XPROP PASS' $(XPROP_DIR)/xprop_netlist.log
