# Serrana-BNR revision T: bnr_lp's function with a memory self-test of the 16 macros, laid
# out afresh in the released slot at 7.30 ns with three more pins.
include = ["signoff/bnr_mbist.limits.toml", "signoff/bnr_common.toml", "signoff/bnr_shadow.toml"]
design = "flow/mbist/design.json"

# A placed or routed database can be judged in place of the final one by -D layout=...
[vars]
layout = "build/busy/bnr_mbist/bnr.def"
synth = "build/busy/golden/mbist.v"

[files]
synth = "$synth"
def = "$layout"
gds = "build/busy/bnr_mbist/bnr.gds"

# The macro's own model with fault injection, equal to the kit's while no fault is armed
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/bnr_sram_model.sv"]

# The 137 MHz products' setup uncertainty of 0.227 ns
[[mode]]
name = "func"
sdc = ["constraints/bnr_mbist.sdc"]
vars = { CORE_PERIOD = "7.30", CORE_SETUP_UNCERTAINTY = "0.227" }

[[mode]]
name = "shift"
sdc = ["constraints/bnr_mbist.sdc"]
vars = { CORE_PERIOD = "7.30" }

# The busy hold is an ECO on the layout that the derivative's own flow builds
[frozen]
start = "build/mbist/final/bnr.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the busy hold adds four cells to the derivative's final layout and moves, resizes or removes none; its pins, outline, placement and clock tree are frozen. Excepted: the two new flops (u_ring.withdrawn), which join an existing ring-clock leaf as sinks"
except = ["u_ring.withdrawn*"]
