# ===========================================================================
# cte_spare.toml  Sign-off configuration of release 1.3, spare cells
# ===========================================================================

include = ["signoff/cte_900.limits.toml", "signoff/cte.common.toml"]
design = "build/cte_spare/design.json"
patience = 3

# Modes, as release 1.2
[[mode]]
name = "func"
sdc = ["constraints/func_900.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Release 1.2's synthesized netlist, and its routed layout with the spares
[files]
synth = "build/cte_900/synth.v"
def = "build/cte_spare/final/cte.def"
gds = "build/cte_spare/final/cte.gds"

# ---------------------------------------------------------------------------
# Frozen against release 1.2
# ---------------------------------------------------------------------------
# The spares go into free sites of release 1.2's routed layout, so every
# release 1.2 cell keeps its place, with the edge of the block.
[frozen]
start = "build/cte_900/final/cte.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
