# Power of one product while idle: from reset to the first input quad, which holds the ring
# load. Judged with --only power; make power-windows passes the product by -D.
include = ["signoff/bnr.limits.toml", "signoff/bnr_common.toml", "signoff/bnr_shadow.toml"]
name = "$product-idle"
design = "$design"

[vars]
product = "bnr_retain_eco"
design = "eco/retain_eco/design.json"
layout = "build/busy/bnr_retain/bnr.def"
gds = "build/busy/bnr_retain/bnr.gds"
synth = "build/busy/golden/retain.v"

[files]
synth = "$synth"
def = "$layout"
gds = "$gds"

[[mode]]
name = "func"
sdc = ["constraints/bnr.sdc"]
vars = { CORE_PERIOD = "7.30", CORE_SETUP_UNCERTAINTY = "0.227" }

[[mode]]
name = "shift"
sdc = ["constraints/bnr.sdc"]
vars = { CORE_PERIOD = "7.30" }

[power]
mode = "func"
corner = "typ_1p20V_25C"
from_ns = 0.0
to_ns = "traffic_start_ns"
