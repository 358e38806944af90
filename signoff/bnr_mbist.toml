# Serrana-BNR revision T: bnr_lp's function with a memory self-test of the 16 macros, laid
# out afresh in the released slot at 7.30 ns with three more pins.
include = ["signoff/bnr_mbist.limits.toml", "signoff/bnr_common.toml"]
design = "flow/mbist/design.json"

# A placed or routed database can be judged in place of the final one by -D layout=...
[vars]
layout = "build/mbist/final/bnr.def"
synth = "build/mbist/synth/bnr.v"

[files]
synth = "$synth"
def = "$layout"
gds = "build/mbist/final/bnr.gds"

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
