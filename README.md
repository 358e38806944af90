# Serrana-BNR

Serrana-BNR is a multiscale Bayer noise reducer for IHP SG13G2. It sits between
the stripe read DMA and demosaic of a machine-vision camera processor, takes a
stripe of 12-bit Bayer quads at one quad per cycle, builds a three-level pyramid
for each of the four colour planes, denoises the two detail levels (a 3x3
bilateral at level 1, coring by a per-plane noise profile at level 0) and
rebuilds the image, with a fixed latency and no backpressure. Sixteen 256x48
single-port SRAMs hold the rows.

Revision B ships in three speed grades, `bnr_b` at 132 MHz, `bnr_eco_b` at
137 MHz and `bnr_150_b` at 150 MHz. The square derivative `bnr_square` lays
out revision B's function afresh at 137 MHz in an outline of about 1:1, for
a chip that gives the block a square slot. Revision R, `bnr_retain`, is the
132 MHz product with per-plane detail retention, made from `bnr_b`'s
database by a functional ECO.

![Routed revision B of the base, run 15](runs/15_revb_routed.png)

Routed revision B of the base (run 15), supply straps and fill left out: six
macro rows in facing pairs around three channels, stream in on the west edge,
stream out on the east edge, ring, clocks, resets and scan on the south edge.
Revision B adds three cells, so it looks the same as the released layouts
(`runs/09_base_routed.png`, `runs/10_eco_routed.png`,
`runs/12_grade150_routed.png`).

## Defect in releases 1.0 and 1.1

The base, the ECO revision and the 150 MHz grade as released in 1.0 and 1.1
can apply a settings update one edge early (review item H1). With an update
pending across a stripe change, a pause of the read DMA whose frozen edge
comes right after the coring's boundary of the new stripe makes the coring
copy at that edge and core the last quad of the previous stripe with the new
gains and profiles, and the bilateral's boundary gives nine wrong quads at
that stripe's bottom-right corner in the same way. Revision B's bench sweep
(run 14) shows both faults on the released RTL and none on revision B. A top
that keeps release 1.0 or 1.1 should raise updates only while the block is
idle (integration notes, section Settings ring).

## Revision B

The fix gates the bilateral's and the coring's boundaries into the settings
unit with the schedule clock gate's enable (`eco/revb/rtl.patch`), which is
two AND gates in the netlist and a 4x buffer on the advance branch in the
layout. The frozen RTL, model, bench and cases stay as they are, and make
applies the patches of `eco/revb/` to copies in `build/revb/`. The golden
netlist is the base's synthesized netlist with the two gates added by
`eco/revb/golden_netlist.py`, and `eco/revb/layout.tcl` makes the same change
on each released final database with every existing cell locked and routes
the six changed nets again (run 15). All three revision B databases are
**signed off**. From a clean checkout of commit ae21ff6,
`make signoff SIGNOFF_FLAGS=--record` passed their own checks and ended in
SIGNOFF PASS on each, recorded in `runs/signoff.csv` (run 16).

## Square derivative

The square is a new implementation of revision B's RTL at 7.30 ns, with no
ECO rounds: synthesis, a floorplan derived from each region's own cells
(the gates taken by connectivity), placement, clock trees, routing and
sign-off (`make square`, `flow/square/`; specification, section Square
derivative). Its sixteen macros stand two to a row in eight rows around four
channels, with the logic columns west and east sized from their own cells.
It is **signed off**: from a clean checkout of commit 62af77f its own checks
passed and `signoff run signoff/bnr_square.toml --record` ended in SIGNOFF
PASS (run 19, picture `runs/19_square_routed.png`). The floorplan's trials
are in run 18.

## Revision R

Each plane gets a 4-bit retain setting that gives back that many sixteenths
of the detail that coring removes (specification, section Revision R). The
map grows to 1,648 bits and the latency to 10W + 82; at retain 0 the output
is revision B's. The patches in `eco/retain/` extend revision B's RTL, model
and bench; the golden netlist is revision B's with the cones of three small
syntheses spliced in, and `eco/retain/round1.tcl` adds its 1,880 cells to
`bnr_b`'s routed database with every existing cell locked (runs 21 to 23).
It is **signed off**: from a clean checkout of commit 9c4cfa7 its own checks
passed and `signoff run signoff/bnr_retain.toml --record` ended in SIGNOFF
PASS (run 24, picture `runs/23_retain_routed.png`).

## Targets and results

Setup is at the slow corner with 5% derates and extracted parasitics, hold at
the slow and fast corners. Every revision B figure is from sign-off's
recorded run 16 at commit ae21ff6, every square figure from its recorded run
19 at commit 62af77f, and every revision R figure from its recorded run 24 at
commit 9c4cfa7, unless the row says otherwise.

| target | specification | bnr_b, 7.575 ns | bnr_eco_b, 7.30 ns | bnr_150_b, 6.66 ns | bnr_square, 7.30 ns | bnr_retain, 7.575 ns |
|---|---|---|---|---|---|---|
| core clock | 132 MHz base, 137 MHz ECO, 150 MHz grade, at slow with OCV; setup uncertainty 3% (0.227 ns kept at 7.30 and 6.66 ns, 0.219 ns for the square) | setup slack +0.613 ns | setup slack +0.339 ns | setup slack +0.117 ns | setup slack +1.193 ns at 7.30 ns with 0.219 ns uncertainty | setup slack +0.346 ns |
| hold | 50 ps uncertainty, slow and fast | +0.113 ns slow, +0.043 ns fast | +0.225 ns slow, +0.102 ns fast | +0.132 ns slow, +0.065 ns fast | +0.135 ns slow, +0.066 ns fast | +0.132 ns slow, +0.060 ns fast |
| hold apart at SRAM inputs and flops | not under the released revision's | SRAM inputs +0.126 slow, +0.047 fast; flops +0.235, +0.064 (run 15, equal to the base's) | SRAM inputs +0.241, +0.106; flops +0.304, +0.102 (run 15, equal to the released) | SRAM inputs +0.147, +0.070; flops +0.245, +0.085 (run 15, equal to the released) | SRAM inputs +0.135 slow, +0.066 fast; flops +0.364, +0.131 (own reading on sign-off's wires, run 19) | SRAM inputs +0.140 slow, +0.064 fast; flops +0.194, +0.063 (round's own reading, run 23) |
| settings copies | only at edges that advance, or while idle | boundary sweep passes, 123 trials (run 14); gate-level runs pass (run 16) | same RTL and bench | same RTL and bench | revision B's RTL and bench; gate-level runs pass (run 19) | revision B's rule, retain copied with the coring group; gate-level runs pass (run 24) |
| scan shift | 40 ns on both clocks | setup +5.775 ns (ring_rst_n to ring_busy through the scan bypass), hold +0.043 ns | setup +5.775 ns, hold +0.102 ns | setup +5.775 ns, hold +0.065 ns | setup +5.935 ns (ring_rst_n to ring_busy through the scan bypass), hold +0.066 ns | setup +5.775 ns, hold +0.060 ns |
| throughput | one quad a cycle: 105 fps at 132 MHz, 109 fps at 137 MHz, 120 fps at 150 MHz | 1.0000 quads a cycle sustained, 105.61 fps | 109.59 fps from the same figure | 120.12 fps from the same figure | 1.0000 quads a cycle sustained, 109.59 fps | 1.0000 quads a cycle sustained, 105.61 fps |
| latency | 12W + 24 cycles | 10W + 81 cycles gap-free; slack 303 at W = 244 with the hold after the last stripe (bench) | same RTL and bench | same RTL and bench | same RTL and bench; slack 303 | 10W + 82 cycles gap-free; slack 302 (bench) |
| ECO limits | at most 3% of the base's 66,856 instances touched, no move over 20 um, no macro, pin, supply wire or clock tree cell changed | 3 cells added, none resized, moved or removed; 6 nets rerouted | the same | the same | not applicable, a fresh layout | 1,972 cells added, 8 removed, none resized or moved: 1,980 touched (2.96%), revision B's three included; existing clock-tree cells unchanged (run 23) |
| equivalence | routed netlist equal to the golden netlist and to the patched RTL | proved by the equivalence checker (run 15) and by sign-off's equiv check | the same | the same | synthesized, placed and routed netlists proved equal to the patched RTL (run 19); sign-off's equiv and rtl checks pass | routed netlist proved equal to the golden netlist and to the patched RTL (runs 23, 24) |
| size | about 32,000 placed cells | 66,843 final, 55,154 in the golden netlist (planned size corrected) | 67,774 final | 66,953 final | 66,081 final, 55,535 synthesized | 68,820 final, 57,028 in the golden netlist |
| macros | 16 single-port 256x48 | 16, 1,133,598 um2 | unchanged | unchanged | 16, 1,133,598 um2 | unchanged |
| outline | 1.6:1, 53% starting utilisation; die 3,540,000 to 3,560,000 um2; the square about 1:1 (0.95 to 1.05) at 53% | core 2352.96 x 1474.20 um, 52.8%; die 2373.12 x 1496.88 um, 3,552,276 um2 | unchanged (frozen) | unchanged (frozen) | core 1861.44 x 1859.76 um (1.001:1), 53.1%; die 1881.60 x 1882.44 um, 3,541,999 um2 | unchanged (frozen) |
| layers | signals Metal1 to Metal5, supply on TopMetal1 and TopMetal2 | signals Metal2 to Metal5, straps on TopMetal1 and TopMetal2, Metal5 over the macros | unchanged | unchanged | signals Metal2 to Metal5, straps on TopMetal1 and TopMetal2, Metal5 over the macros | unchanged |
| routing | no violation | 0 router and 0 antenna violations after the reroute | the same | the same | 0 router and 0 antenna violations | 0 router and 0 antenna violations |
| static IR drop | 3% a rail | 0.20% (2.41 mV) on VDD | 0.21% (2.49 mV) on VDD | 0.23% (2.72 mV) on VDD | 0.23% (2.71 mV) on VDD | 0.20% (2.40 mV) on VDD |
| clock tree | fanout 8, registers at ports near the mean | skew 0.249 ns core_clk at sign-off; port registers within 0.067 ns | unchanged tree; port registers within 0.067 ns | unchanged tree; port registers within 0.068 ns | port registers within 0.114 ns of the mean | 233 new flops: 30 on existing leaves, 203 on 29 new leaf cells; port registers within 0.063 ns |
| scan | full scan, chains within one clock domain | 8 chains: 7 on core_clk (1,719 or 1,720 flops), 1 on ring_clk (1,639); flush passes on the routed netlist | flush passes | flush passes | 8 chains: 7 on core_clk (1,719 or 1,720 flops), 1 on ring_clk (1,639); flush passes on the routed netlist | 7 on core_clk (1,750 or 1,751 flops), 1 on ring_clk (1,655); flush passes |
| coverage, mutants | 90% of lines and branches; mutant bars | 100% lines, 99.8% branches; mutants pass with two control survivors | same RTL and bench | same RTL and bench | 100% lines, 99.8% branches; 30 of 30 and 18 of 20 caught | 100% lines, 99.8% branches; 30 of 30 and 18 of 20 caught |
| DRC | no marker | 0 markers, main and extra rules | 0 markers, main and extra rules | 0 markers, main and extra rules | 0 markers, main and extra rules | 0 markers, main and extra rules |
| LVS | every pin on its net | passed | passed | passed | passed | passed |
| power | not bounded | 106.96 mW on the workload | 110.75 mW on the workload | 120.35 mW on the workload | 108.41 mW on the workload | 109.49 mW on the workload |
| hand-off views | read back into a timing session (`make handoff`) | setup +0.606 ns, hold +0.126 slow, +0.047 fast | setup +0.332 ns, hold +0.241, +0.104 | setup +0.071 ns, hold +0.147, +0.070 | setup +1.129 ns, hold +0.146 slow, +0.072 fast | setup +0.275 ns, hold +0.140 slow, +0.063 fast |

The read-back figures are those of the released revisions' views, and the
grade's read-back setup lies 46 ps under sign-off's at the same end as in
release 1.1.

## Open items

- Releases 1.0 and 1.1 carry the copy defect of review item H1 and stay as
  released. Revision B corrects it in releases 1.2 to 1.4.
- The specification places the bilateral's copy only at the start of the
  stripe's first window, but the sweep found the boundary two cycles before
  the bench's derived range, inside its margin of six cycles (run 14).
- The bench reports a quad computed with a mix of settings that its case does
  not hold as "none of the case", so run 14's mixes were identified with the
  reference model by hand.
- The ECO revision's round touched 1,023 cells, half of the 3% allowed, for
  one SRAM input under 0.06 ns, because its hold repair also padded 777 ends
  up to 0.09 ns past the margin (listing in run 12). It stays as released.
  The 150 MHz grade's repair mends that input with two cells and pads only
  ends under its margin.
- 192 registers stay only because of the register policy (12,193 um2 as scan
  flops, 0.9% of the cell area), and the RTL is frozen (specification,
  section Registers kept by the register policy).
- Two control mutants survive in every revision's draw (releases and
  released revisions, section Mutants). X2 of the review table, a core reset
  in the handshake's closing window, is covered by the specification alone.
- A lone 2048x2048 frame reaches 119.94 fps at 6.66 ns, so the grade's goal of
  120 fps holds for streamed frames (specification, section Throughput).
- Sign-off reads the grade's worst setup end (the core reset's recovery at the
  level-0 macro 3 address registers) 46 ps faster than the rounds' own
  extraction and the hand-off read-back, and the cause is not found.
- The abstract closes TopMetal1 over the whole core instead of drawing its
  straps, since the writer treats it as a busy layer (integration notes).
- In the square each level-0 write-data register, one for three macros in
  the base's rows, feeds macros of two channels, and about 370 nets cross
  each pair of back-to-back rows in the one gap. The RTL is revision B's,
  so the gap's routing share carries it (run 18).
- Revision R's round places at one seed, with a density of 0.95 and a fence
  of 800 um chosen from its trials, and small changes moved its routed slack
  by up to 0.4 ns (run 23). It touches 1,980 instances of the 2,005 allowed.
  Sign-off's rtl check leaves 152 of 45,265 points to random runs, the
  retain stage's product among them, which the equivalence checker proved.
  A core reset that clears the active retain is not visible at the ports,
  since the gains reset with it (run 21).
- The square's floorplan trials and its layout ran at one seed of the placer,
  and sign-off's rtl check leaves 145 of its 44,566 points to random runs,
  which the equivalence checker proved (run 19).

## Releases

Release 1.4 is commit 94b06d7, and it ships revision B of all three speed
grades, the square derivative and revision R. From a clean checkout of it,
`make signoff SIGNOFF_FLAGS=--release` ended in **SIGNOFF PASS** on
`signoff/bnr_b.toml`, `signoff/bnr_eco_b.toml`, `signoff/bnr_150_b.toml`,
`signoff/bnr_square.toml` and `signoff/bnr_retain.toml`, with the released
databases rebuilt to their DEF hashes (run 25). The release history, the
released revisions 1.0 and 1.1, equivalence and mutants are in
`doc/releases.rst`.

## Documents

- `doc/plan.rst`: the specification, with the function, the schedule, the
  memory maps, clocks and resets, the frozen floorplan, the derived budgets,
  the ECO revision's limits, the 150 MHz grade, revision B, the square
  derivative and revision R.
- `doc/interface.rst`: ports, the settings ring's register map (general and as
  built), and what happens where requests meet.
- `doc/integration.rst`: notes for placing the block in the chip.
- `doc/pin_order.rst` and `doc/pin_order_square.rst`: every pin's edge, layer
  and place, generated from the base's and the square's final DEFs by
  `flow/pin_order.py`.
- `doc/releases.rst`: the release history, the released revisions 1.0 and 1.1
  with their figures, equivalence and mutants.
- `doc/design_review.rst`: the plan reviews' findings and what covers each.
- `tb/README.rst`: the testbench's runs.
- `runs/`: one record for each run that decided something, and the ECO rounds
  with revisions B and R.
- `tools/README.rst`: which tool runs each step, and their versions.

## Building and testing

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, and the synthesis, layout, simulation and equivalence
tools that `tools/README.rst` names, with the IHP SG13G2 kit in `$PDK_ROOT` and
the OpenROAD flow's platform files in `$FLOW_HOME`. Results go to `build/`.

The test command, which CI runs from a clean checkout, is

    make ci

It runs the model checks (pytest), the testbench, coverage and mutants through
the sign-off command, revision B's patched sources and its bench on revision
B's RTL, the boundary sweep on the released RTL (which must fail there),
synthesis and the layout flow through detailed placement with the floorplan
check, the equivalence of the synthesized and placed netlists with the RTL,
the scan flush, the reset check and the early sign-off on the placed DEF, and
for the square derivative its synthesis and placement, its floorplan check
(with a broken copy that must fail), the equivalence of its placed netlist
with the patched RTL and its early sign-off, and for revision R its model
check, its bench on the patched RTL and the proof of its golden netlist. It
took about eight minutes on 15 cores. Other targets:

| target | what it builds |
|---|---|
| `make gds` | the base to its routed database and GDS |
| `make eco` | the ECO revision, round by round on the routed base |
| `make grade150` | the 150 MHz grade, round by round on the routed base |
| `make revb` | revision B of all three, from their released databases |
| `make revb-own-checks` | the released DEFs' hashes, the golden netlist's proof, and for each revision B the comparison with its released database, equivalence, scan flush, reset check and floorplan check |
| `make revb-bench`, `make revb-bench-released` | the boundary sweep on revision B's RTL (must pass) and on the released RTL (must fail) |
| `make square` | the square derivative from revision B's RTL to its GDS in `build/square` |
| `make square-own-checks` | the square's equivalence, scan flush, reset check and floorplan check |
| `make retain` | revision R's round on revision B's base database, to its GDS in `build/retain/base` |
| `make retain-own-checks` | revision R's comparison with the released base (and its broken copy), equivalence, scan flush, reset check and floorplan check |
| `make retain-bench`, `make retain-bench-revb`, `make retain-model-check` | revision R's bench on its RTL (must pass) and on revision B's (must fail), and its model against every released case |
| `make own-checks`, `make eco-own-checks`, `make grade150-own-checks` | the same checks for the released revisions |
| `make grade150-hold-listing` | the base's ends under 0.06 ns of hold, and the ends that the ECO revision's hold cells delay |
| `make handoff` | GDS, LEF, Liberty (slow, typical, fast), netlists, SPEF and SDC of the three revision B databases, the square and revision R in `build/handoff/`, each read back; `make handoff-released` for releases 1.0 and 1.1 |
| `make picture` | pictures of the routed layouts |
| `make pin-order`, `make pin-order-square` | the pin order tables from the base's and the square's final DEFs |
| `make signoff` | from a clean checkout: the released databases, revision B of each, the square and revision R, their own checks and the whole sign-off of the five configurations (`SIGNOFF_FLAGS=--record` or `--release`); `make signoff-released` signs off the released configurations |
