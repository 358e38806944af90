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

The design is **not signed off** yet. The first whole sign-off run (run 7), in
modes func and shift at the slow, typical and fast corners, passed every check
but record, which needs `runs/signoff.csv` from a run made with `--record`;
that stands in `signoff/pending`.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, base | 7.575 ns at slow, 5% OCV, 3% uncertainty | setup slack +0.668 ns (sign-off, extracted) | run 7, 2ee357c |
| core clock, ECO | 7.30 ns | setup slack +0.445 ns on the routed base (flow report) | run 7, 2ee357c |
| hold | 50 ps uncertainty, slow and fast | +0.113 ns slow, +0.060 ns fast | run 7, 2ee357c |
| scan shift | 40 ns on both clocks | setup +18.68 ns, hold +0.060 ns | run 7, 2ee357c |
| throughput | one quad a cycle, 105 fps at 132 MHz | 1.0000 quads a cycle, 105.6 fps | bench workload, f613287 |
| latency | 12W + 24 cycles | 10W + 81 cycles, slack 431 at W = 244, 199 at W = 128 | bench, f613287 |
| size | about 32,000 placed cells | 66,756 final, 55,204 synthesized (planned size corrected) | run 7, 2ee357c |
| macros | 16 single-port 256x48 | 16, 1,133,598 um2 | run 7, 2ee357c |
| outline | 1.6:1 at 53% starting utilisation | core 2352.00 x 1470.42 um, 53.0%; die 2372.16 x 1493.10 um | run 7, 2ee357c |
| layers | signals Metal1 to Metal5, supply on TopMetal1 and TopMetal2 | signals Metal2 to Metal5, straps on TopMetal1 and TopMetal2, Metal5 over the macros | run 7, 2ee357c |
| routing | no violation | 0 router violations, 0 antenna violations | run 7, 2ee357c |
| static IR drop | 3% a rail | 0.17% on VDD | run 7, 2ee357c |
| clock tree | fanout 8, registers at ports near the mean | skew 0.224 ns core_clk, 0.120 ns ring_clk; port registers within 0.103 ns | run 7, 2ee357c |
| scan | full scan, chains within one clock domain | 8 chains: 7 on core_clk (1,718 or 1,719 flops), 1 on ring_clk (1,639); flush passes on the routed netlist | run 7, 2ee357c |
| coverage | 90% of lines and branches | 99.8% of lines, 99.5% of branches | run 7, 2ee357c |
| mutants | 26 of 30, 14 of 20 in control | passed; three control survivors | run 7, 2ee357c |
| equivalence | netlists equal to the RTL | synthesized, placed and routed netlists proved | run 7, 2ee357c |
| DRC | no marker | 0 markers, main and extra rules | run 7, 2ee357c |
| LVS | every pin on its net | passed | run 7, 2ee357c |
| power | not bounded | 105.5 mW on the workload | run 7, 2ee357c |

The RTL is frozen at f613287 (see the specification's section RTL freeze).
Open: a whole run made with `--record`, and the ECO rounds at 137 MHz. What
is open stands in `signoff/pending`.

## Documents

- `doc/plan.rst`: the specification, with the function, the schedule, the
  memory maps, clocks and resets, the floorplan and the derived budgets.
- `doc/interface.rst`: ports, the settings ring's register map, and what
  happens where requests meet.
- `doc/design_review.rst`: the plan review's findings and what covers each.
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

It runs the model checks (pytest), the testbench, coverage and mutants through
the sign-off command, synthesis and the layout flow through detailed placement
with the floorplan check, the equivalence of the synthesized and placed
netlists with the RTL, and the early sign-off on the placed DEF. Other targets:
`make synth`, `make place`, `make placed-timing`, `make groute`, `make picture`,
`make equivalence`, `make gds`, `make clock-report`, `make scan-flush`,
`make reset-check`, `make cases` (regenerates the testbench's vectors from the
model), and `make signoff`, which rebuilds everything from a clean checkout to
the GDS, runs the own checks on the final netlist and then the whole sign-off.
