# Serrana-BNR

Serrana-BNR is a multiscale Bayer noise reducer for IHP SG13G2. It sits between
the stripe read DMA and demosaic of a machine-vision camera processor, takes a
stripe of 12-bit Bayer quads at one quad per cycle, builds a three-level pyramid
for each of the four colour planes, denoises the two detail levels (a 3x3
bilateral at level 1, coring by a per-plane noise profile at level 0) and
rebuilds the image, with a fixed latency and no backpressure. Sixteen 256x48
single-port SRAMs hold the rows.

The block ships as six products with the same ports, pins and power grid:

| product | core clock | function | layout | status |
|---|---|---|---|---|
| `bnr_b` | 132 MHz | revision B | released base with a functional ECO of three cells | signed off (run 16) |
| `bnr_eco_b` | 137 MHz | revision B | released 137 MHz revision with the same ECO | signed off (run 16) |
| `bnr_150_b` | 150 MHz | revision B | released 150 MHz grade with the same ECO | signed off (run 16) |
| `bnr_square` | 137 MHz | revision B | laid out afresh in a square outline | signed off (run 19) |
| `bnr_retain` | 132 MHz | revision R, per-plane detail retention | `bnr_b` with a functional ECO | signed off (run 24) |
| `bnr_retain_eco` | 137 MHz | revision R | `bnr_retain`'s layout itself, as its timing round found nothing to repair | signed off (run 27) |

Releases 1.0 and 1.1 shipped the base, the 137 MHz revision and the 150 MHz
grade with a defect that revision B corrects: a settings update can land one
edge early when the read DMA pauses right after a stripe change (review item
H1). A top that keeps them should raise updates only while the block is idle
(integration notes, section Settings ring).

![Routed revision R, run 23](runs/23_retain_routed.png)

Revision R's routed layout (run 23; the same DEF at commit 6163390), which
serves `bnr_retain` and `bnr_retain_eco`, supply straps and fill left out: six
macro rows in facing pairs around three channels, stream in on the west edge,
stream out on the east edge, ring, clocks, resets and scan on the south edge.

## Targets and results

Setup is at the slow corner with 5% derates and extracted parasitics, hold at
the slow and fast corners, figures from sign-off's recorded runs: revision B
run 16 (commit ae21ff6), the square run 19 (62af77f), `bnr_retain` run 24
(9c4cfa7) and `bnr_retain_eco` run 27 (6163390). The figures by product in
full are in `doc/releases.rst`.

| target | specification | `bnr_b` | `bnr_eco_b` | `bnr_150_b` | `bnr_square` | `bnr_retain` | `bnr_retain_eco` |
|---|---|---|---|---|---|---|---|
| core clock | 132 MHz, 137 MHz, 150 MHz at slow with OCV; setup uncertainty 3% (0.227 ns at every period, 0.219 ns for the square) | +0.613 ns at 7.575 ns | +0.339 ns at 7.30 ns | +0.117 ns at 6.66 ns | +1.193 ns at 7.30 ns | +0.346 ns at 7.575 ns | +0.071 ns at 7.30 ns |
| hold | 50 ps uncertainty, slow and fast | +0.113, +0.043 ns | +0.225, +0.102 ns | +0.132, +0.065 ns | +0.135, +0.066 ns | +0.132, +0.060 ns | +0.132, +0.060 ns |
| scan shift | 40 ns on both clocks (setup; hold) | +5.775; +0.043 ns | +5.775; +0.102 ns | +5.775; +0.065 ns | +5.935; +0.066 ns | +5.775; +0.060 ns | +5.775; +0.060 ns |
| frame rate | 105 fps at 132 MHz, 109 at 137, 120 at 150 | 105.61 fps | 109.59 fps | 120.12 fps | 109.59 fps | 105.61 fps | 109.59 fps |
| latency | within 12W + 24 cycles | 10W + 81, slack 303 | 10W + 81, slack 303 | 10W + 81, slack 303 | 10W + 81, slack 303 | 10W + 82, slack 302 | 10W + 82, slack 302 |
| ECO limits | 3% of 66,856 (2,005) touched, moves up to 20 um | 3 touched | 3 touched | 3 touched | fresh layout | 1,980 touched | 1,980 touched (0 by its round) |
| equivalence | routed netlist equal to the reference | proved (run 15) | proved | proved | proved (run 19) | proved (runs 23, 24) | proved (run 27) |
| size | about 32,000 placed cells (corrected in the plan) | 66,843 cells | 67,774 | 66,953 | 66,081 | 68,820 | 68,820 |
| static IR drop | 3% a rail | 0.20% VDD | 0.21% | 0.23% | 0.23% | 0.20% | 0.21% |
| power on the workload | not bounded | 106.96 mW | 110.75 mW | 120.35 mW | 108.41 mW | 109.49 mW | 113.26 mW |
| DRC, LVS, routing | clean | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 |
| coverage, mutants | 90% lines and branches; mutant bars | 100%, 99.8%; 30/30, 18/20 | same RTL and bench | same RTL and bench | 100%, 99.8%; 30/30, 18/20 | 100%, 99.8%; 30/30, 18/20 | 100%, 99.8%; 30/30, 18/20 |
| hand-off read-back | no negative slack | +0.612; +0.114, +0.043 ns | +0.338; +0.226, +0.102 ns | +0.116; +0.132, +0.065 ns | +1.191; +0.135, +0.066 ns | +0.345; +0.132, +0.060 ns | +0.070; +0.132, +0.060 ns |

Outline, macros, layers, pins, clock tree, full scan and the frozen floorplan
hold for every product as the specification sets them; their figures are in
`doc/releases.rst`. The hand-off read-back gives setup, then hold at slow and
fast, from the views that `make handoff` wrote at release 1.5 (run 28), which
since run 26 carry the parasitics that sign-off extracts.

## Open items

- Releases 1.0 and 1.1 carry the copy defect H1 and stay as released.
- Two control mutants survive in every draw, and a core reset in the
  handshake's closing window (review item X2) is covered by the
  specification alone.
- 192 registers stay only because of the register policy (0.9% of the cell
  area); the RTL is frozen.
- Revision R's layout was tuned by density and fence at one placer seed, and
  its line has used 1,980 of the 2,005 instances that it may touch, so 25
  remain for any later round.
- Sign-off's rtl check leaves 141 to 152 compare points of each product to
  random runs; the equivalence checker proved them.
- `bnr_retain_eco` is revision R's layout itself, and sign-off refuses a
  frozen start equal to the final layout, so its frozen table starts from
  revision B's base database; the comparison with revision R's final DEF
  stands for a table on it (run 27).
- Port paths read up to 155 ps apart between the hand-off read-back and
  sign-off (shift mode, far from the bar); that gap was not traced (run 26).

The full list with its reasons is in `doc/releases.rst`, section Open items.

## Releases

Release 1.5 is commit aaa49a4 and ships all six products. From a clean
checkout `make signoff SIGNOFF_FLAGS=--release` ended in SIGNOFF PASS on each
of their configurations, with every earlier final DEF rebuilt to its hash,
and `make handoff` read back the views of all six (run 28). The release
history is in `doc/releases.rst`.

## Building and testing

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, and the synthesis, layout, simulation and equivalence
tools that `tools/README.rst` names, with the IHP SG13G2 kit in `$PDK_ROOT` and
the OpenROAD flow's platform files in `$FLOW_HOME`. Results go to `build/`.

The test command, which CI runs from a clean checkout in about eight minutes,
is

    make ci

It runs the model checks, the testbench with coverage and mutants through the
sign-off command, revision B's and revision R's benches and model checks,
synthesis and placement of the base and the square with their floorplan
checks, equivalence proofs, the scan flush, the reset check and the early
sign-off. `make signoff` rebuilds every product from a clean checkout, runs
the own checks of each and the sign-off command on each configuration
(`SIGNOFF_FLAGS=--record` or `--release`), and `make handoff` writes and
reads back the hand-off views. Other targets are listed in `doc/releases.rst`.

## Documents

- `doc/plan.rst`: the specification, with its floorplan, clocking, budgets
  and the sections of each revision.
- `doc/interface.rst`: ports, the settings ring's register map, and what
  happens where requests meet.
- `doc/integration.rst`: notes for placing the block, and which views serve
  which clock.
- `doc/pin_order.rst`, `doc/pin_order_square.rst`: the pin order.
- `doc/releases.rst`: releases, figures by product, open items, make targets.
- `doc/design_review.rst`: the plan reviews and what covers each finding.
- `tb/README.rst`: the testbench's runs.
- `runs/`: the run records and the ECO rounds.
- `tools/README.rst`: which tool runs each step.
