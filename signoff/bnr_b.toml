# Serrana-BNR revision B of the 132 MHz base: its released final database with the settings
# copies made only at edges that advance, core clock 7.575 ns.
include = ["signoff/bnr.limits.toml", "signoff/bnr_common.toml", "signoff/bnr_shadow.toml"]
design = "eco/revb/design.json"

[vars]
layout = "build/busy/bnr_b/bnr.def"
synth = "build/busy/golden/revb.v"

# The golden netlist is the base's synthesized netlist with the fix made by script, so
# the equivalence check compares it with a layout that differs only by its buffers and sizes
[files]
synth = "$synth"
def = "$layout"
gds = "build/busy/bnr_b/bnr.gds"

# The setup uncertainty stays at the base's 0.227 ns at every period
[[mode]]
name = "func"
sdc = ["constraints/bnr.sdc"]
vars = { CORE_PERIOD = "7.575", CORE_SETUP_UNCERTAINTY = "0.227" }

[[mode]]
name = "shift"
sdc = ["constraints/bnr.sdc"]
vars = { CORE_PERIOD = "7.575" }

# A functional change adds gates on the settings unit's copy enables, so logic cannot be
# kept; the equivalence checks against the golden netlist and the patched RTL stand for it
[frozen]
start = "build/final/bnr.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "revision B and the busy hold add cells to the released final database and move, resize or remove none; its pins, outline and clock tree are frozen. Excepted: the busy hold's two flops (u_ring.withdrawn), which join an existing ring-clock leaf as sinks"
except = ["u_ring.withdrawn*"]

