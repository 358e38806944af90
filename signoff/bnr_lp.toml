# Serrana-BNR low-power derivative: revision R's function laid out afresh in the released
# slot at 7.30 ns, with clock gates by register group, the schedule clock stopped while
# idle and spare cells.
include = ["signoff/bnr_lp.limits.toml", "signoff/bnr_common.toml"]
design = "flow/lp/design.json"

# A placed or routed database can be judged in place of the final one by -D layout=...
[vars]
layout = "build/lp/final/bnr.def"
synth = "build/lp/synth/bnr.v"

[files]
synth = "$synth"
def = "$layout"
gds = "build/lp/final/bnr.gds"

# The 137 MHz products' setup uncertainty of 0.227 ns
[[mode]]
name = "func"
sdc = ["constraints/bnr.sdc"]
vars = { CORE_PERIOD = "7.30", CORE_SETUP_UNCERTAINTY = "0.227" }

[[mode]]
name = "shift"
sdc = ["constraints/bnr.sdc"]
vars = { CORE_PERIOD = "7.30" }

