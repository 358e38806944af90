# Serrana-BNR 150 MHz grade: the routed base after the grade's ECO rounds, core clock 6.66 ns.
include = ["signoff/bnr.limits.toml", "signoff/bnr_common.toml", "signoff/bnr_shadow_released.toml"]
design = "eco/grade150/design.json"

[vars]
layout = "build/grade150/final/bnr.def"
synth = "build/synth/bnr.v"

[files]
synth = "$synth"
def = "$layout"
gds = "build/grade150/final/bnr.gds"

# The constraints of the base with the core period set. The setup uncertainty stays at
# 0.227 ns, the base's figure, which is 3.4% of 6.66 ns and so over the 3% target.
[[mode]]
name = "func"
sdc = ["constraints/bnr.sdc"]
vars = { CORE_PERIOD = "6.66", CORE_SETUP_UNCERTAINTY = "0.227" }

[[mode]]
name = "shift"
sdc = ["constraints/bnr.sdc"]
vars = { CORE_PERIOD = "6.66" }

# The rounds resize and add standard cells only, on the base's routed database
[frozen]
start = "build/final/bnr.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the base's function, floorplan, macros, pins, power grid and clock tree are frozen after its sign-off"

# 150 MHz at one quad a cycle: 120 fps for a frame of about 1.25 million quads
[[goal]]
figure = "grade150_frame_rate_fps"
value = "bench_quads_per_cycle * 800 / period_ns"
min = 120
