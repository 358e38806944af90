# Serrana-BNR square derivative: revision B's function laid out afresh in an outline of
# about 1:1, core clock 7.30 ns.
include = ["signoff/bnr_square.limits.toml", "signoff/bnr_common.toml"]
design = "flow/square/design.json"

# A placed or routed database can be judged in place of the final one by -D layout=...
[vars]
layout = "build/square/final/bnr.def"
synth = "build/square/synth/bnr.v"

[files]
synth = "$synth"
def = "$layout"
gds = "build/square/final/bnr.gds"

# Setup uncertainty is 3% of the 7.30 ns period, 0.219 ns
[[mode]]
name = "func"
sdc = ["constraints/bnr.sdc"]
vars = { CORE_PERIOD = "7.30" }

[[mode]]
name = "shift"
sdc = ["constraints/bnr.sdc"]
vars = { CORE_PERIOD = "7.30" }
