# Serrana-BNR square derivative: revision B's function laid out afresh in an outline of
# about 1:1, core clock 7.30 ns.
include = ["signoff/bnr_square.limits.toml", "signoff/bnr_common.toml", "signoff/bnr_shadow.toml"]
design = "flow/square/design.json"

# A placed or routed database can be judged in place of the final one by -D layout=...
[vars]
layout = "build/busy/bnr_square/bnr.def"
synth = "build/busy/golden/square.v"

[files]
synth = "$synth"
def = "$layout"
gds = "build/busy/bnr_square/bnr.gds"

# Setup uncertainty is 3% of the 7.30 ns period, 0.219 ns
[[mode]]
name = "func"
sdc = ["constraints/bnr.sdc"]
vars = { CORE_PERIOD = "7.30" }

[[mode]]
name = "shift"
sdc = ["constraints/bnr.sdc"]
vars = { CORE_PERIOD = "7.30" }

# The busy hold is an ECO on the layout that the derivative's own flow builds
[frozen]
start = "build/square/final/bnr.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the busy hold adds four cells to the derivative's final layout and moves, resizes or removes none; its pins, outline, placement and clock tree are frozen. Excepted: the two new flops (u_ring.withdrawn), which join an existing ring-clock leaf as sinks"
except = ["u_ring.withdrawn*"]
