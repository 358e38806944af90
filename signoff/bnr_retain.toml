# Serrana-BNR revision R: per-plane detail retention on revision B's final base database,
# core clock 7.575 ns.
include = ["signoff/bnr.limits.toml", "signoff/bnr_common.toml"]
design = "eco/retain/design.json"

[vars]
layout = "build/retain/base/bnr.def"
synth = "build/retain/golden/bnr.v"

# The golden netlist is revision B's golden netlist with the new cells spliced in by script,
# so the equivalence check compares it with a layout that differs only by its buffers and sizes
[files]
synth = "$synth"
def = "$layout"
gds = "build/retain/base/bnr.gds"

# The setup uncertainty stays at the base's 0.227 ns
[[mode]]
name = "func"
sdc = ["constraints/bnr.sdc"]
vars = { CORE_PERIOD = "7.575", CORE_SETUP_UNCERTAINTY = "0.227" }

[[mode]]
name = "shift"
sdc = ["constraints/bnr.sdc"]
vars = { CORE_PERIOD = "7.575" }
