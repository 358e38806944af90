# Serrana-BNR revision B of the 150 MHz grade: its released final database with the settings
# copies made only at edges that advance, core clock 6.66 ns.
include = ["signoff/bnr.limits.toml", "signoff/bnr_common.toml", "signoff/bnr_shadow.toml"]
design = "eco/revb/design_150.json"

[vars]
layout = "build/busy/bnr_150_b/bnr.def"
synth = "build/busy/golden/revb.v"

# The golden netlist is the base's synthesized netlist with the fix made by script, so
# the equivalence check compares it with a layout that differs only by its buffers and sizes
[files]
synth = "$synth"
def = "$layout"
gds = "build/busy/bnr_150_b/bnr.gds"

# The setup uncertainty stays at the base's 0.227 ns at every period
[[mode]]
name = "func"
sdc = ["constraints/bnr.sdc"]
vars = { CORE_PERIOD = "6.66", CORE_SETUP_UNCERTAINTY = "0.227" }

[[mode]]
name = "shift"
sdc = ["constraints/bnr.sdc"]
vars = { CORE_PERIOD = "6.66" }

# A functional change adds gates on the settings unit's copy enables, so logic cannot be
# kept; the equivalence checks against the golden netlist and the patched RTL stand for it
[frozen]
start = "build/grade150/final/bnr.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "revision B and the busy hold add cells to the released final database and move, resize or remove none; its pins, outline and clock tree are frozen. Excepted: the busy hold's two flops (u_ring.withdrawn), which join an existing ring-clock leaf as sinks"
except = ["u_ring.withdrawn*"]

# 150 MHz at one quad a cycle: 120 fps for a frame of about 1.25 million quads
[[goal]]
figure = "grade150_frame_rate_fps"
value = "bench_quads_per_cycle * 800 / period_ns"
min = 120
