# Serrana-BNR

Serrana-BNR is a multiscale Bayer noise reducer for IHP SG13G2. It sits between
the stripe read DMA and demosaic of a machine-vision camera processor, takes a
stripe of 12-bit Bayer quads at one quad per cycle, builds a three-level pyramid
for each of the four colour planes, denoises the two detail levels (a 3x3
bilateral at level 1, coring by a per-plane noise profile at level 0) and
rebuilds the image, with a fixed latency and no backpressure. Sixteen 256x48
single-port SRAMs hold the rows. The base revision targets 132 MHz at the slow
corner, and the routed base is to reach 137 MHz by timing ECO rounds.

![Placed layout, run 6](runs/06_placed.png)

Placed layout of run 6: six macro rows in facing pairs around three channels,
stream in on the west edge, stream out on the east edge, ring, clocks, resets
and scan on the south edge.

## Targets and results

The base revision at 132 MHz is **signed off**. The whole sign-off run of
commit 895a19d (run 8), on a build made from a clean checkout, in modes func
and shift at the slow, typical and fast corners, ended in SIGNOFF PASS with
all 30 checks passing, record included, and the own checks (scan flush,
four-state reset check, equivalence of the routed netlist) passed on the same
build. `signoff/pending` is empty and therefore not kept.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, base | 7.575 ns at slow, 5% OCV, 3% uncertainty | setup slack +0.613 ns (sign-off, extracted) | run 8, e7dde98 |
| core clock, ECO | 7.30 ns | setup slack +0.390 ns on the routed base (flow report) | run 8, e7dde98 |
| hold | 50 ps uncertainty, slow and fast | +0.113 ns slow, +0.043 ns fast | run 8, e7dde98 |
| scan shift | 40 ns on both clocks | setup +5.775 ns (ring_rst_n to ring_busy through the scan bypass), hold +0.043 ns | run 8, e7dde98 |
| throughput | one quad a cycle, 105 fps at 132 MHz | 0.9946 quads a cycle over the workload, 105.04 fps; the 0.54% is the 128-cycle hold after its last stripe, about 0.01% of a frame | bench workload, e7dde98 |
| latency | 12W + 24 cycles | 10W + 81 cycles gap-free; with the hold after a stripe that no stripe follows, slack 303 at W = 244 and 71 at W = 128 | bench, e7dde98 |
| idle cycles | not specified | a cycle without a beat freezes the schedule; gaps of up to 128 cycles between stripes are seamless | bench stall, e7dde98 |
| size | about 32,000 placed cells | 66,840 final, 55,309 synthesized (planned size corrected) | run 8, e7dde98 |
| macros | 16 single-port 256x48 | 16, 1,133,598 um2 | run 8, e7dde98 |
| outline | 1.6:1 at 53% starting utilisation | core 2352.96 x 1474.20 um, 52.8%; die 2373.12 x 1496.88 um | run 8, e7dde98 |
| layers | signals Metal1 to Metal5, supply on TopMetal1 and TopMetal2 | signals Metal2 to Metal5, straps on TopMetal1 and TopMetal2, Metal5 over the macros | run 8, e7dde98 |
| routing | no violation | 0 router violations, 0 antenna violations; global route 117 tracks over the adjusted capacity | run 8, e7dde98 |
| static IR drop | 3% a rail | 0.20% (2.4 mV) on VDD | run 8, 895a19d |
| clock tree | fanout 8, registers at ports near the mean | skew 0.212 ns core_clk, 0.108 ns ring_clk; port registers within 0.078 ns | run 8, e7dde98 |
| scan | full scan, chains within one clock domain | 8 chains: 7 on core_clk (1,719 or 1,720 flops), 1 on ring_clk (1,639); flush passes on the routed netlist | run 8, e7dde98 |
| coverage | 90% of lines and branches | 100% of lines, 99.8% of branches | run 8, 895a19d |
| mutants | 26 of 30, 14 of 20 in control | passed; two control survivors | run 8, e7dde98 |
| equivalence | netlists equal to the RTL | synthesized, placed and routed netlists proved | run 8, e7dde98 |
| DRC | no marker | 0 markers, main and extra rules | run 8, e7dde98 |
| LVS | every pin on its net | passed | run 8, e7dde98 |
| power | not bounded | 107.0 mW on the workload | run 8, e7dde98 |

The RTL was frozen at f613287 and changed once since, for the idle-cycle
case of the second plan review (see the specification's section RTL freeze
and run 8 in `runs/`). Open: the ECO rounds at 137 MHz, which start from
+0.390 ns of setup slack on the routed base by the flow's report.

## Documents

- `doc/plan.rst`: the specification, with the function, the schedule, the
  memory maps, clocks and resets, the floorplan and the derived budgets.
- `doc/interface.rst`: ports, the settings ring's register map, and what
  happens where requests meet.
- `doc/design_review.rst`: the plan reviews' findings and what covers each.
- `tb/README.rst`: the testbench's runs.
- `runs/`: one record for each run that decided something.
- `tools/README.rst`: which tool runs each step, and their versions.

## Building and testing

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, and the synthesis, layout, simulation and equivalence
tools that `tools/README.rst` names, with the IHP SG13G2 kit in `$PDK_ROOT` and
the OpenROAD flow's platform files in `$FLOW_HOME`. Results go to `build/`.

The test command, which CI runs from a clean checkout, is

    make ci

It runs the model checks (pytest, including the stream timing of
`model/stream.py`), the testbench, coverage and mutants through
the sign-off command, synthesis and the layout flow through detailed placement
with the floorplan check, the equivalence of the synthesized and placed
netlists with the RTL, and the early sign-off on the placed DEF. Other targets:
`make synth`, `make place`, `make placed-timing`, `make groute`, `make picture`,
`make equivalence`, `make gds`, `make clock-report`, `make scan-flush`,
`make reset-check`, `make cases` (regenerates the testbench's vectors from the
model), and `make signoff`, which rebuilds everything from a clean checkout to
the GDS, runs the own checks on the final netlist and then the whole sign-off.
