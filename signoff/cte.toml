# ===========================================================================
# cte.toml  Sign-off configuration of the flat block cte
# ===========================================================================

include = "signoff/cte.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/cte/synth.v"
def = "build/cte/final/cte.def"
gds = "build/cte/final/cte.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros, with the project's own behavioural models
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# Scan is inserted in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched after placement"
