# Serrana-BNR revision R: per-plane detail retention on revision B's final base database,
# core clock 7.575 ns.
include = ["signoff/bnr.limits.toml", "signoff/bnr_common.toml", "signoff/bnr_shadow.toml"]
design = "eco/retain/design.json"

[vars]
layout = "build/busy/bnr_retain/bnr.def"
synth = "build/busy/golden/retain.v"

# The golden netlist is revision B's golden netlist with the new cells spliced in by script,
# so the equivalence check compares it with a layout that differs only by its buffers and sizes
[files]
synth = "$synth"
def = "$layout"
gds = "build/busy/bnr_retain/bnr.gds"

# The setup uncertainty stays at the base's 0.227 ns
[[mode]]
name = "func"
sdc = ["constraints/bnr.sdc"]
vars = { CORE_PERIOD = "7.575", CORE_SETUP_UNCERTAINTY = "0.227" }

[[mode]]
name = "shift"
sdc = ["constraints/bnr.sdc"]
vars = { CORE_PERIOD = "7.575" }

# Revision R adds the retention cells to revision B's final base database and moves or
# resizes none of its cells. Its new flops join the base's clock nets and 28 new leaf cells
# hang on them, and eight cells of the replaced output cones are removed.
[frozen]
start = "build/revb/base/bnr.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "revision R adds cells to revision B's final base database; its pins, outline, placement and clock tree are frozen. Excepted: the new flops, which join the base's clock nets as sinks (active and shadow retain fields, retain line, retain stage, output markers); the new leaf cells, each a copy of an existing leaf's buffer or inverter on that leaf's input net, driving new flops alone; and the eight cells of revision B's output cones that the retain stage replaces (five marker gates and one more gate of the marker path, two buffers before them). Also excepted: the busy hold's two flops (u_ring.withdrawn), which join an existing ring-clock leaf as sinks"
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
