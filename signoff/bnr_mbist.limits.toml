# Serrana-BNR noise reducer, revision T (memory self-test on the low-power design): the
# specification's limits.

kind = "block"
kit = "ihp-sg13g2"

# Planned about 32,000 placed standard cells; this is a ceiling at twice that.
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Core clock 137 MHz; setup uncertainty 0.227 ns as in the other 137 MHz products (3% of the
# base period, above 3% of 7.30 ns), hold 50 ps. The memory test runs in mode func.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.30
uncertainty_ns = [0.05, 0.227]

# Ring clock 25 MHz, asynchronous to the core clock.
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Scan shift at 25 MHz on both clocks.
[[timing.clock]]
name = ["core_clk", "ring_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Stream in, west edge.
[[timing.port]]
name = ["in_*"]
modes = ["func", "shift"]
input_ns = [0.0, 2.9]

# Stream out, east edge.
[[timing.port]]
name = ["out_*"]
modes = ["func", "shift"]
output_ns = [0.0, 3.3]

# Ring and resets, south edge, on the ring clock.
[[timing.port]]
name = ["ring_*", "core_rst_n"]
modes = ["func", "shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Scan, south edge, on the shift clock.
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Memory test start, done and fail, south edge, on the core clock like the stream ports.
[[timing.port]]
name = ["mbist_*"]
modes = ["func", "shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.3]

# Drivers and loads of every port in every mode.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Sixteen 256x48 single-port macros at full size.
[[goal]]
figure = "macro_area_um2"
min = 1133000

# One quad per cycle sustained: 109 fps at 137 MHz for a frame of about 1.25 million quads.
[[goal]]
figure = "frame_rate_fps"
value = "bench_quads_per_cycle * 800 / period_ns"
min = 109

# Every quad leaves within 12 plane rows plus 24 cycles of entering.
[[goal]]
figure = "bench_latency_slack_cycles"
min = 0

# The base's outline: the released slot, with three more pins.
[[goal]]
figure = "die_area_um2"
min = 3540000
max = 3560000

# Power while streaming with the memory test idle: the workload's window from the first input
# quad to the last output quad, at the typical corner in functional mode.
[power]
mode = "func"
corner = "typ_1p20V_25C"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

[[goal]]
figure = "power_mw"
max = 110
