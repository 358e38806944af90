# Serrana-BNR revision R at 137 MHz: timing ECO rounds on revision R's final database, core
# clock 7.30 ns.
include = ["signoff/bnr.limits.toml", "signoff/bnr_common.toml"]
design = "eco/retain_eco/design.json"

# Round 1 found nothing to repair on any reading at 7.30 ns, so this is revision R's final
# layout, signed off a second time
[vars]
layout = "build/retain/base/bnr.def"
gds = "build/retain/base/bnr.gds"
synth = "build/retain/golden/bnr.v"

# Revision R's golden netlist: the rounds change sizes and buffers only
[files]
synth = "$synth"
def = "$layout"
gds = "$gds"

# The setup uncertainty stays at the base's 0.227 ns
[[mode]]
name = "func"
sdc = ["constraints/bnr.sdc"]
vars = { CORE_PERIOD = "7.30", CORE_SETUP_UNCERTAINTY = "0.227" }

[[mode]]
name = "shift"
sdc = ["constraints/bnr.sdc"]
vars = { CORE_PERIOD = "7.30" }

[frozen]
start = "build/retain/base/bnr.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
reason = "the 137 MHz rounds work on revision R's final database; its pins, outline, clock tree, placement and logic are frozen, and only sizes and buffers may differ. Round 1 changed no cell, so nothing is excepted"

# 137 MHz serves the 108 fps sensor mode: 109 fps for a frame of about 1.25 million quads
[[goal]]
figure = "eco_frame_rate_fps"
value = "bench_quads_per_cycle * 800 / period_ns"
min = 109
