# Serrana-BNR revision B of the 137 MHz revision: its released final database with the settings
# copies made only at edges that advance, core clock 7.30 ns.
include = ["signoff/bnr.limits.toml", "signoff/bnr_common.toml", "signoff/bnr_shadow.toml"]
design = "eco/revb/design_eco.json"

[vars]
layout = "build/busy/bnr_eco_b/bnr.def"
synth = "build/busy/golden/revb.v"

# The golden netlist is the base's synthesized netlist with the fix made by script, so
# the equivalence check compares it with a layout that differs only by its buffers and sizes
[files]
synth = "$synth"
def = "$layout"
gds = "build/busy/bnr_eco_b/bnr.gds"

# The setup uncertainty stays at the base's 0.227 ns at every period
[[mode]]
name = "func"
sdc = ["constraints/bnr.sdc"]
vars = { CORE_PERIOD = "7.30", CORE_SETUP_UNCERTAINTY = "0.227" }

[[mode]]
name = "shift"
sdc = ["constraints/bnr.sdc"]
vars = { CORE_PERIOD = "7.30" }

# A functional change adds gates on the settings unit's copy enables, so logic cannot be
# kept; the equivalence checks against the golden netlist and the patched RTL stand for it
[frozen]
start = "build/eco/final/bnr.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "revision B and the busy hold add cells to the released final database and move, resize or remove none; its pins, outline and clock tree are frozen. Excepted: the busy hold's two flops (u_ring.withdrawn), which join an existing ring-clock leaf as sinks"
except = ["u_ring.withdrawn*"]

# 137 MHz serves the 108 fps sensor mode: 109 fps for a frame of about 1.25 million quads
[[goal]]
figure = "eco_frame_rate_fps"
value = "bench_quads_per_cycle * 800 / period_ns"
min = 109
