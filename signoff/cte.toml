# ===========================================================================
# cte.toml  Sign-off configuration of the flat block cte
# ===========================================================================

include = ["signoff/cte.limits.toml", "signoff/cte.common.toml"]
design = "design.json"
patience = 3

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/cte/synth.v"
def = "build/cte/final/cte.def"
gds = "build/cte/final/cte.gds"
