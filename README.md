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

The design is **not signed off**: it has been placed, not yet routed, and no
whole sign-off run has been made. Figures from placement use placement
parasitics and ideal clocks.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, base | 7.575 ns at slow, 5% OCV, 3% uncertainty | placed WNS +0.815 ns, TNS 0 | run 6, f613287 |
| core clock, ECO | 7.30 ns | placed WNS +0.548 ns, TNS 0 | run 6, f613287 |
| hold | 50 ps uncertainty, slow and fast | not judged before the clock tree | |
| throughput | one quad a cycle, 105 fps at 132 MHz | 1.0000 quads a cycle, 105.6 fps | bench workload, f613287 |
| latency | 12W + 24 cycles | 10W + 81 cycles, slack 431 at W = 244, 199 at W = 128 | bench, f613287 |
| size | about 32,000 placed cells | 63,260 placed, 55,204 synthesized (planned size corrected) | run 6, f613287 |
| macros | 16 single-port 256x48 | 16, 1,133,598 um2 | run 6, f613287 |
| outline | 1.6:1 at 53% starting utilisation | core 2352.00 x 1470.42 um, 1.600:1, 53.0% | run 6, f613287 |
| layers | signals Metal1 to Metal5, supply on TopMetal1 and TopMetal2 | signals Metal2 to Metal5, straps on TopMetal1 and TopMetal2, Metal5 over the macros | run 6, f613287 |
| global route | no overflow | 431 tracks over the adjusted capacity, all gcells with free tracks | run 6, f613287 |
| static IR drop | 3% a rail | not measured | |
| scan | full scan, chains within one clock domain | 8 chains: 7 on core_clk (1,718 or 1,719 flops), 1 on ring_clk (1,639); flush passes | run 6, f613287 |
| coverage | 90% of lines and branches | 98.9% of lines, 99.5% of branches | sign-off coverage, 9091274 |
| mutants | 26 of 30, 14 of 20 in control | passed; three control survivors | sign-off mutants, 9091274 |
| equivalence | netlists equal to the RTL | synthesized and placed netlists proved | run 6, f613287 |

Open: the clock trees, timing repair at slow and fast, routing, the GDS, the
whole sign-off in modes func and shift, IR drop, DRC and LVS, and the ECO
rounds. What is open stands in `signoff/pending`.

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

It runs the model checks (pytest), the testbench and mutants through the
sign-off command, synthesis and the layout flow through detailed placement
with the floorplan check, the equivalence of the synthesized and placed
netlists with the RTL, and the early sign-off on the placed DEF. Other targets:
`make synth`, `make place`, `make placed-timing`, `make groute`, `make picture`,
`make equivalence`, `make cases` (regenerates the testbench's vectors from the
model).
