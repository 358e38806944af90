# Serrana-BNR base revision, flat, one level.
include = "signoff/bnr.limits.toml"
design = "design.json"

[files]
synth = "build/synth/bnr.v"
def = "build/final/bnr.def"
gds = "build/final/bnr.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/bnr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bnr.sdc"]

# Scan chains are swapped in after the floorplan and stitched after global
# placement, so the synthesised netlist has neither.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout flow after synthesis"
