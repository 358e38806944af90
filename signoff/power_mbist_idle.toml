# Power of revision T while idle: from reset to the first input quad of the workload run, held to
# 15 mW by make mbist-power-windows as bnr_lp's. Judged with --only power.
include = ["signoff/bnr.limits.toml", "signoff/bnr_common.toml", "signoff/bnr_shadow.toml"]
name = "bnr_mbist-idle"
design = "flow/mbist/design.json"

[files]
synth = "build/busy/golden/mbist.v"
def = "build/busy/bnr_mbist/bnr.def"
gds = "build/busy/bnr_mbist/bnr.gds"

# The macro's own model, as in bnr_mbist's configuration, which the bench's counters need
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/bnr_sram_model.sv"]

[[mode]]
name = "func"
sdc = ["constraints/bnr_mbist.sdc"]
vars = { CORE_PERIOD = "7.30", CORE_SETUP_UNCERTAINTY = "0.227" }

[[mode]]
name = "shift"
sdc = ["constraints/bnr_mbist.sdc"]
vars = { CORE_PERIOD = "7.30" }

[power]
mode = "func"
corner = "typ_1p20V_25C"
from_ns = 0.0
to_ns = "traffic_start_ns"
