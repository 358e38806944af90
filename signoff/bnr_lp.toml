# Serrana-BNR low-power derivative: revision R's function laid out afresh in the released
# slot at 7.30 ns, with clock gates by register group, the schedule clock stopped while
# idle and spare cells.
include = ["signoff/bnr_lp.limits.toml", "signoff/bnr_common.toml", "signoff/bnr_shadow.toml"]
design = "flow/lp/design.json"

# A placed or routed database can be judged in place of the final one by -D layout=...
[vars]
layout = "build/busy/bnr_lp/bnr.def"
synth = "build/busy/golden/lp.v"

[files]
synth = "$synth"
def = "$layout"
gds = "build/busy/bnr_lp/bnr.gds"

# The 137 MHz products' setup uncertainty of 0.227 ns
[[mode]]
name = "func"
sdc = ["constraints/bnr.sdc"]
vars = { CORE_PERIOD = "7.30", CORE_SETUP_UNCERTAINTY = "0.227" }

[[mode]]
name = "shift"
sdc = ["constraints/bnr.sdc"]
vars = { CORE_PERIOD = "7.30" }

# The busy hold is an ECO on the layout that the derivative's own flow builds
[frozen]
start = "build/lp/final/bnr.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the busy hold adds four cells to the derivative's final layout and moves, resizes or removes none; its pins, outline, placement and clock tree are frozen. Excepted: the two new flops (u_ring.withdrawn), which join an existing ring-clock leaf as sinks"
except = ["u_ring.withdrawn*"]
