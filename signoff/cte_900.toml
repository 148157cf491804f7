# ===========================================================================
# cte_900.toml  Sign-off configuration of the 900 MHz speed grade
# ===========================================================================

include = ["signoff/cte_900.limits.toml", "signoff/cte.common.toml"]
design = "build/cte_900/design.json"
patience = 3

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func_900.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Release 1.1's function resynthesized at 1.111 ns and laid out anew
[files]
synth = "build/cte_900/synth.v"
def = "build/cte_900/final/cte.def"
gds = "build/cte_900/final/cte.gds"

# ---------------------------------------------------------------------------
# Frozen against release 1.1
# ---------------------------------------------------------------------------
# The chip floorplan and both neighbours stay as they are, so the edge of
# release 1.1's routed layout is kept. Cells, wires and macro places are
# the grade's own.
[frozen]
start = "build/eco/final/cte.def"
keep = ["ports", "pins", "pin_order", "outline"]
