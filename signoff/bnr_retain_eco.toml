# Serrana-BNR revision R at 137 MHz: timing ECO rounds on revision R's final database, core
# clock 7.30 ns.
include = ["signoff/bnr.limits.toml", "signoff/bnr_common.toml", "signoff/bnr_shadow.toml"]
design = "eco/retain_eco/design.json"

# Round 1 found nothing to repair on any reading at 7.30 ns, so this is revision R's final
# layout, signed off a second time
[vars]
layout = "build/busy/bnr_retain/bnr.def"
gds = "build/busy/bnr_retain/bnr.gds"
synth = "build/busy/golden/retain.v"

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

# Sign-off refuses a start that equals the final layout ("frozen.start is the final layout
# itself"), and round 1 changed no cell, so the table starts from revision B's base DEF as
# bnr_retain's does. The comparison with revision R's final DEF (make retain-eco-check) and
# the round's equivalence proofs stand for a table on revision R's final DEF.
[frozen]
start = "build/revb/base/bnr.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "revision R at 137 MHz is revision R's final layout, since its timing round changed no cell; against revision B's final base database its pins, outline, placement and clock tree are frozen. Excepted as for bnr_retain: the new flops, which join the base's clock nets as sinks; the new leaf cells, each a copy of an existing leaf's buffer or inverter on that leaf's input net, driving new flops alone; and the eight cells of revision B's output cones that the retain stage replaces. Also excepted: the busy hold's two flops (u_ring.withdrawn), which join an existing ring-clock leaf as sinks"
except = [
  "u_coring.plane[*].late_*", "u_coring.plane[*].retain_line*", "u_coring.marker_line[8]*",
  "u_ring.shadow[1632]*", "u_ring.shadow[1633]*", "u_ring.shadow[1634]*",
  "u_ring.shadow[1635]*", "u_ring.shadow[1636]*", "u_ring.shadow[1637]*",
  "u_ring.shadow[1638]*", "u_ring.shadow[1639]*", "u_ring.shadow[1640]*",
  "u_ring.shadow[1641]*", "u_ring.shadow[1642]*", "u_ring.shadow[1643]*",
  "u_ring.shadow[1644]*", "u_ring.shadow[1645]*", "u_ring.shadow[1646]*",
  "u_ring.shadow[1647]*",
  "u_settings.coring[1056]*", "u_settings.coring[1057]*", "u_settings.coring[1058]*",
  "u_settings.coring[1059]*", "u_settings.coring[1060]*", "u_settings.coring[1061]*",
  "u_settings.coring[1062]*", "u_settings.coring[1063]*", "u_settings.coring[1064]*",
  "u_settings.coring[1065]*", "u_settings.coring[1066]*", "u_settings.coring[1067]*",
  "u_settings.coring[1068]*", "u_settings.coring[1069]*", "u_settings.coring[1070]*",
  "u_settings.coring[1071]*",
  "u_retain.clock_leaf_*", "u_ring.withdrawn*",
  "_050796_", "_050797_", "_050798_", "_053520_", "_053521_", "_076225_", "rebuffer10267", "rebuffer19191",
]

# 137 MHz serves the 108 fps sensor mode: 109 fps for a frame of about 1.25 million quads
[[goal]]
figure = "eco_frame_rate_fps"
value = "bench_quads_per_cycle * 800 / period_ns"
min = 109
