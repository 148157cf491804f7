# ===========================================================================
# cte_eco.toml  Sign-off configuration of the functional ECO, release 1.1
# ===========================================================================

include = ["signoff/cte.limits.toml", "signoff/cte.common.toml"]
design = "build/eco/design.json"
patience = 3

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The patched RTL resynthesized, and the layout of the ECO on release 1.0's
# routed database
[files]
synth = "build/eco/synth.v"
def = "build/eco/final/cte.def"
gds = "build/eco/final/cte.gds"

# ---------------------------------------------------------------------------
# Frozen against release 1.0
# ---------------------------------------------------------------------------
# The start is release 1.0's routed layout as make rebuilds it. The change is
# functional, so the netlist and logic may differ; ports, pins, their order,
# the outline and the clock tree may not.
[frozen]
start = "build/cte/final/cte.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]

# Targets from the size estimate of the synthesized netlists of both
# releases (build/eco/reports/eco_estimate.rpt): 128 cone outputs of the
# eight banks change, 600 cells are added and 430 removed. Repair may add
# up to about 90 buffers and remove a few. Cells of release 1.0 are locked
# around every legalization, but the tracker loop needs a few of them sized
# up, and a wider cell that no longer fits its site is shifted beside it:
# three in the trial run, none when they were held, which missed setup by
# 57 ps. The patch touches 1,723 nets, 434 of which go with their cells,
# and repair and the router's clean-up take up some more.
[[goal]]
figure = "cells_added"
max = 700

[[goal]]
figure = "cells_removed"
max = 450

[[goal]]
figure = "cells_moved"
max = 5

[[goal]]
figure = "nets_rerouted"
max = 2000
