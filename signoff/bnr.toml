# Serrana-BNR base revision, flat, one level.
include = ["signoff/bnr.limits.toml", "signoff/bnr_common.toml", "signoff/bnr_shadow_released.toml"]
design = "design.json"

# A placed or routed database can be judged in place of the final one by -D layout=...
[vars]
layout = "build/final/bnr.def"
synth = "build/synth/bnr.v"

[files]
synth = "$synth"
def = "$layout"
gds = "build/final/bnr.gds"

[[mode]]
name = "func"
sdc = ["constraints/bnr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bnr.sdc"]
