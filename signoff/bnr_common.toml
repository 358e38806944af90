# Sign-off settings that every product shares: the macro, inserted scan, allowed structure
# and the crossings but the shadow's, which bnr_shadow.toml and bnr_shadow_released.toml give.

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Scan chains are swapped in after the floorplan and stitched after global
# placement, so the synthesised netlist has neither.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout flow after synthesis"

# The stream's rows are timed from the stripe start and W, so in_sol is not read.
[[allow]]
what = "unread_input"
names = ["in_sol"]
reason = "the specification leaves in_sol unchecked: rows are timed from the stripe start and W"

# Crossings between core_clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_settings.acknowledge"]
reason = "update request and copy acknowledge of the four-phase handshake, each through a two-flop synchroniser"


[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "core reset, budgeted on ring_clk, asserted asynchronously and released through the core's two-flop synchroniser"
