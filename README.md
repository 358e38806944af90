# Serrana-BNR

Serrana-BNR is a multiscale Bayer noise reducer for IHP SG13G2. It sits between
the stripe read DMA and demosaic of a machine-vision camera processor, takes a
stripe of 12-bit Bayer quads at one quad per cycle, builds a three-level pyramid
for each of the four colour planes, denoises the two detail levels (a 3x3
bilateral at level 1, coring by a per-plane noise profile at level 0) and
rebuilds the image, with a fixed latency and no backpressure. Sixteen 256x48
single-port SRAMs hold the rows.

The block ships as eight products with the same outline and power grid; all but `bnr_mbist` have the same ports and pins:

| product | core clock | function | layout | status |
|---|---|---|---|---|
| `bnr_b` | 132 MHz | revision B | released base with a functional ECO of three cells | signed off (run 37) |
| `bnr_eco_b` | 137 MHz | revision B | released 137 MHz revision with the same ECO | signed off (run 37) |
| `bnr_150_b` | 150 MHz | revision B | released 150 MHz grade with the same ECO | signed off (run 37) |
| `bnr_square` | 137 MHz | revision B | laid out afresh in a square outline | signed off (run 37) |
| `bnr_retain` | 132 MHz | revision R, per-plane detail retention | `bnr_b` with a functional ECO | signed off (run 37) |
| `bnr_retain_eco` | 137 MHz | revision R | `bnr_retain`'s layout itself, as its timing round found nothing to repair | signed off (run 37) |
| `bnr_lp` | 137 MHz | revision R | laid out afresh for power in `bnr_retain_eco`'s slot, with clock gates by register group, the schedule clock stopped while idle and spare cells | signed off (run 37) |
| `bnr_mbist` | 137 MHz | revision T, `bnr_lp`'s function with a March C- self-test of the 16 macros and three test pins | laid out afresh in the same outline on `bnr_lp`'s scripts | signed off (run 37) |

Every product also has the busy hold, which keeps ring_busy at 1 for two
ring cycles after the update request is withdrawn, so that a core reset in
the update handshake cannot make ring_busy fall and rise again with no
update (review item X2). It is a functional ECO of four cells on each
product's layout from release 1.7 (run 36).

Releases 1.0 and 1.1 shipped the base, the 137 MHz revision and the 150 MHz
grade with a defect that revision B corrects: a settings update can land one
edge early when the read DMA pauses right after a stripe change (review item
H1). A top that keeps them should raise updates only while the block is idle,
and like every release up to 1.7 they lack the busy hold (integration notes,
section Settings ring).

![Routed bnr_lp, run 31](runs/31_lp_routed.png)

The routed low-power derivative (run 31, commit 8112acb), supply straps and
fill left out: six macro rows in facing pairs around three channels, stream
in on the west edge, stream out on the east edge, ring, clocks, resets and
scan on the south edge. Every product has this floorplan but the square.

## Targets and results

Setup is at the slow corner with 5% derates and extracted parasitics, hold at
the slow and fast corners, figures from release 1.8's sign-off (run 37,
commit 66ebdc1), each product with the busy hold.
The specification sets the core clock at 132, 137 or 150 MHz with 3% setup
uncertainty (0.227 ns at every period, 0.219 ns for the square), hold with
50 ps at both corners, scan shift at 40 ns on both clocks, and no negative
slack in the hand-off views that a top times with.

| product | setup | hold, slow and fast | shift, setup and hold | hand-off read-back |
|---|---|---|---|---|
| `bnr_b` | +0.612 ns at 7.575 ns | +0.113, +0.043 ns | +5.775, +0.043 ns | +0.611; +0.114, +0.043 ns |
| `bnr_eco_b` | +0.338 ns at 7.30 ns | +0.225, +0.102 ns | +5.775, +0.102 ns | +0.337; +0.226, +0.102 ns |
| `bnr_150_b` | +0.117 ns at 6.66 ns | +0.132, +0.065 ns | +5.775, +0.065 ns | +0.116; +0.132, +0.065 ns |
| `bnr_square` | +1.193 ns at 7.30 ns | +0.136, +0.066 ns | +5.929, +0.066 ns | +1.191; +0.136, +0.066 ns |
| `bnr_retain` | +0.346 ns at 7.575 ns | +0.132, +0.060 ns | +5.775, +0.060 ns | +0.345; +0.132, +0.060 ns |
| `bnr_retain_eco` | +0.071 ns at 7.30 ns | +0.132, +0.060 ns | +5.775, +0.060 ns | +0.070; +0.132, +0.060 ns |
| `bnr_lp` | +0.210 ns at 7.30 ns | +0.121, +0.036 ns | +5.472, +0.036 ns | +0.210; +0.122, +0.036 ns |
| `bnr_mbist` | +0.209 ns at 7.30 ns | +0.133, +0.035 ns | +6.053, +0.035 ns | +0.208; +0.133, +0.035 ns |

The specification asks for 105 fps at 132 MHz, 109 at 137 MHz and 120 at
150 MHz, latency within 12W + 24 cycles (revision B takes 10W + 81 cycles
gap-free and revision R 10W + 82, so at W = 244 the slack is 431 and 430
cycles gap-free and 303 and 302 for the last stripe before a pause), about 32,000 placed cells (a figure the plan corrected), a static drop of at most 3% a rail, and for `bnr_lp`
and `bnr_mbist` at most 110 mW while streaming and 15 mW while idle. The power figures of
the other six products are averages over the workload's whole run, about
a quarter of which is the ring load before the stream; while streaming
`bnr_retain_eco` takes 127.61 mW (run 29).

| product | frame rate, latency slack at W = 244 | cells | IR drop | power, whole run | power, streaming and idle |
|---|---|---|---|---|---|
| `bnr_b` | 105.61 fps, 303 cycles | 66,847 | 0.20% | 106.96 mW | not measured |
| `bnr_eco_b` | 109.59 fps, 303 cycles | 67,778 | 0.21% | 110.75 mW | not measured |
| `bnr_150_b` | 120.12 fps, 303 cycles | 66,957 | 0.23% | 120.36 mW | not measured |
| `bnr_square` | 109.59 fps, 303 cycles | 66,085 | 0.23% | 108.42 mW | not measured |
| `bnr_retain` | 105.61 fps, 302 cycles | 68,808 | 0.20% | 109.49 mW | not measured |
| `bnr_retain_eco` | 109.59 fps, 302 cycles | 68,808 | 0.21% | 113.26 mW | 127.61, 88.50 mW (run 29, before the busy hold) |
| `bnr_lp` | 109.59 fps, 302 cycles | 66,409 | 0.24% | 78.17 mW | 107.79, 7.74 mW |
| `bnr_mbist` | 109.59 fps, 302 cycles | 69,596 | 0.20% | not measured | 108.38, 7.55 mW |

`bnr_mbist`'s self-test takes 5,129 cycles (37.4 us), makes 5,120 accesses at
each macro, flags each planted fault class in its macro alone, and draws
166.94 mW with a static drop of 0.25% over its window (runs 33, 34 and 37).

Every product also has DRC 0, LVS pass and no router violation, coverage of
100% of lines and 99.8% of branches (97.8% for `bnr_lp`, 98.0% for `bnr_mbist`), its routed netlist proved equal to its
reference, and the ECO limits where it is an ECO (revision R's line has
touched 1,984 of 2,005 instances, the busy hold's four included). Outline, macros, layers, pins, clock tree,
full scan and the frozen floorplan hold as the specification sets them; the
figures by product are in `doc/releases.rst`. The hand-off read-back gives
setup, then hold at slow and fast, from the views that `make handoff` wrote
at release 1.8 (run 37).

## Open items

- Releases 1.0 and 1.1 carry the copy defect H1 and stay as released;
  they and every release up to 1.7 also lack the busy hold (X2).
- Two control mutants survive in every draw.
- A core reset during a settings update ends with the new settings or the
  defaults in every unit, so the host sends the update again once ring_busy
  is 0; the bench checks the next load but not which of the two outcomes
  came (run 36). The hold holds while three core cycles are shorter than a
  ring cycle, true at every period the products use.
- The DRC deck's extra rules, which a release leaves out, were not run on
  the busy hold's layouts (run 37).
- 192 registers stay only because of the register policy (0.9% of the cell
  area); the RTL is frozen.
- Revision R's layout was tuned by density and fence at one placer seed, and
  its line has used 1,984 of the 2,005 instances that it may touch, the busy
  hold's four included, so 21 remain for any later round.
- Sign-off's rtl check leaves 141 to 152 compare points of each product to
  random runs; the equivalence checker proved them.
- `bnr_retain_eco` is revision R's layout itself, and sign-off refuses a
  frozen start equal to the final layout, so its frozen table starts from
  revision B's base database; the comparison with revision R's final DEF
  stands for a table on it (run 27).
- Port paths read up to 155 ps apart between the hand-off read-back and
  sign-off (shift mode, far from the bar); that gap was not traced (run 26).
- `bnr_lp`'s RTL is not equivalent to revision R's by the checker, since its
  schedule clock stops while idle, so the locked bench is the evidence of its
  function; one control mutant survives that bench (run 31).
- `bnr_lp` streams 2.2 mW under its limit of 110 mW, with two levers not
  taken (run 30), and its fast hold is +0.036 ns, repaired to 0 without the
  base's margin; `bnr_mbist` streams 1.6 mW under it with +0.035 ns.
- `bnr_mbist`'s equivalence with `bnr_lp`'s RTL (test port tied low) got no
  answer from the checker in three attempts, so the locked runs in its bench
  stand as the evidence; its L is 0.21 ns above `bnr_lp`'s, and its pins
  take new positions within their ranges (runs 33 and 34).

The full list with its reasons is in `doc/releases.rst`, section Open items.

## Releases

Release 1.8 is commit 66ebdc1 and ships all eight products with the busy
hold. From a clean checkout `make signoff SIGNOFF_FLAGS=--release` ended in
SIGNOFF PASS on each of their configurations in 153 minutes, every start
rebuilt to release 1.7's final DEF, and `make handoff` read back the views of
all eight (run 37). Revision R's 137 MHz round (`eco/retain_eco`) and the
own checks of the release 1.7 databases are no longer part of `make
signoff`, since the busy hold starts from those databases; they run as at
release 1.7, commit b95b906. The release history is in `doc/releases.rst`.

## Building and testing

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, and the synthesis, layout, simulation and equivalence
tools that `tools/README.rst` names, with the IHP SG13G2 kit in `$PDK_ROOT` and
the OpenROAD flow's platform files in `$FLOW_HOME`. Results go to `build/`.

The test command, which CI runs from a clean checkout in about ten minutes,
is

    make ci

It runs the model checks, the testbench with coverage and mutants through the
sign-off command, revision B's and revision R's benches and model checks,
synthesis and placement of the base, the square, the low-power
derivative and revision T with their floorplan checks, revision T's bench
and SRAM model check, equivalence proofs, the scan flush,
the reset check and the early sign-off. `make signoff` rebuilds every product from a clean checkout, runs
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
- `doc/pin_order.rst`, `doc/pin_order_square.rst`, `doc/pin_order_mbist.rst`: the pin order.
- `doc/releases.rst`: releases, figures by product, open items, make targets.
- `doc/design_review.rst`: the plan reviews and what covers each finding.
- `tb/README.rst`: the testbench's runs.
- `runs/`: the run records and the ECO rounds.
- `tools/README.rst`: which tool runs each step.
