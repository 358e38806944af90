# Serrana-BNR ECO revision: the routed base after the ECO rounds, core clock 7.30 ns.
include = ["signoff/bnr.limits.toml", "signoff/bnr_common.toml", "signoff/bnr_shadow_released.toml"]
design = "eco/design.json"

[vars]
layout = "build/eco/final/bnr.def"
synth = "build/synth/bnr.v"

[files]
synth = "$synth"
def = "$layout"
gds = "build/eco/final/bnr.gds"

# The constraints of the base with the core period set. The setup uncertainty stays at
# the base's 0.227 ns, since every other target is unchanged.
[[mode]]
name = "func"
sdc = ["constraints/bnr.sdc"]
vars = { CORE_PERIOD = "7.30", CORE_SETUP_UNCERTAINTY = "0.227" }

[[mode]]
name = "shift"
sdc = ["constraints/bnr.sdc"]
vars = { CORE_PERIOD = "7.30" }

# The rounds resize, add and move standard cells only, on the base's routed database
[frozen]
start = "build/final/bnr.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the base's function, floorplan, macros, pins, power grid and clock tree are frozen after its sign-off"

# 137 MHz serves the 108 fps sensor mode: 109 fps for a frame of about 1.25 million quads
[[goal]]
figure = "eco_frame_rate_fps"
value = "bench_quads_per_cycle * 800 / period_ns"
min = 109
