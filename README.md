# Serrana-BNR

Serrana-BNR is a multiscale Bayer noise reducer for IHP SG13G2. It sits between
the stripe read DMA and demosaic of a machine-vision camera processor, takes a
stripe of 12-bit Bayer quads at one quad per cycle, builds a three-level pyramid
for each of the four colour planes, denoises the two detail levels (a 3x3
bilateral at level 1, coring by a per-plane noise profile at level 0) and
rebuilds the image, with a fixed latency and no backpressure. Sixteen 256x48
single-port SRAMs hold the rows. The block ships in three revisions: the base
at 132 MHz, and an ECO revision at 137 MHz and a 150 MHz grade, both made from
the routed base by timing ECO rounds alone.

![Routed base, run 9](runs/09_base_routed.png)

Routed base of run 9, supply straps and fill left out: six macro rows in facing
pairs around three channels, stream in on the west edge, stream out on the east
edge, ring, clocks, resets and scan on the south edge. The ECO revision and the
150 MHz grade look the same at this scale (`runs/10_eco_routed.png`,
`runs/12_grade150_routed.png`).

## Revisions

The frozen base is commit 895a19d, signed off in run 8. Its RTL and layout
scripts are unchanged since, except that the floorplan's outline, channel
heights, macro places and pin ranges became fixed settings (commit d40b7d5),
which give the same final DEF. make rebuilds it exactly: run 8 and three later
clean builds gave the same final DEF (SHA-256 432b4b89...). The ECO revision is
the routed base of the same make run after the scripted rounds in `eco/`,
signed off by `signoff/bnr_eco.toml`. The 150 MHz grade is the routed base of
the same make run after the rounds in `eco/grade150/`, signed off by
`signoff/bnr_150.toml` at 6.66 ns; its first round reads the routed base, not
the ECO revision, so that every cell it touches counts against the base. The
rounds of both are logged in `runs/eco_rounds.rst`.

All three revisions are **signed off**. The whole sign-off runs of the base
from a clean checkout of commit 79e1843 (run 9), of the ECO revision from one
of aed7d18 (run 10) and of the 150 MHz grade from one of f85ce5a (run 12)
ended in SIGNOFF PASS, in modes func and shift at the slow, typical and fast
corners, and all three were recorded in `runs/signoff.csv`. The own checks
passed on each build: the floorplan check, equivalence of the routed
netlists (the ECO revision's and the grade's also with the base's), the scan
flush and the four-state reset check on the routed netlists, and the
comparison of each ECO database with the base (cells touched, moves, macros,
pins, supply wires and clock tree). `signoff/pending` is empty and therefore
not kept.

## Targets and results

Setup is at the slow corner with 5% derates and extracted parasitics, hold at
the slow and fast corners; every figure is from the sign-off run named unless
the row says otherwise.

| target | specification | base, 7.575 ns | ECO revision, 7.30 ns | 150 MHz grade, 6.66 ns |
|---|---|---|---|---|
| core clock | 132 MHz base, 137 MHz ECO, 150 MHz grade, at slow with OCV; setup uncertainty 3% (0.227 ns kept at 7.30 and 6.66 ns) | setup slack +0.613 ns (run 9, 79e1843) | setup slack +0.339 ns (run 10, aed7d18) | setup slack +0.117 ns (run 12, f85ce5a) |
| hold | 50 ps uncertainty, slow and fast | +0.113 ns slow, +0.043 ns fast (run 9) | +0.225 ns slow, +0.102 ns fast (run 10) | +0.132 ns slow, +0.065 ns fast (run 12) |
| hold apart at SRAM inputs and flops | no round leaves either under the base's | SRAM inputs +0.126 slow, +0.047 fast; flops +0.235, +0.064 (the rounds' reading before) | SRAM inputs +0.241, +0.106; flops +0.304, +0.102 (round 1's reading after) | SRAM inputs +0.147, +0.070; flops +0.245, +0.085 (round 1's reading after) |
| scan shift | 40 ns on both clocks | setup +5.775 ns (ring_rst_n to ring_busy through the scan bypass), hold +0.043 ns (run 9) | setup +5.775 ns, hold +0.102 ns (run 10) | setup +5.775 ns, hold +0.065 ns (run 12) |
| throughput | one quad a cycle: 105 fps at 132 MHz, 109 fps at 137 MHz, 120 fps at 150 MHz | 1.0000 quads a cycle sustained, 105.61 fps; whole workload window 0.9946 (bench, run 9) | 109.59 fps from the same figure (run 10) | 120.12 fps from the same figure (run 12) |
| latency | 12W + 24 cycles | 10W + 81 cycles gap-free; slack 303 at W = 244 with the hold after the last stripe (bench, run 9) | same RTL and bench | same RTL and bench |
| ECO limits | at most 3% of instances touched a round, no move over 20 um | | 1,023 cells (1.53%): 931 added, 92 resized; none moved or removed (run 10) | 153 cells (0.23%) in one round: 110 added, 43 resized; none moved or removed (run 12) |
| equivalence | netlists equal to the RTL, ECO to the frozen netlist | synthesized, placed and routed netlists proved equal to the RTL (run 9) | routed netlist proved equal to the base's routed netlist and to the RTL (run 10) | routed netlist proved equal to the base's routed netlist and to the RTL (run 12) |
| size | about 32,000 placed cells | 66,840 final, 55,152 synthesized (planned size corrected) | 67,771 final | 66,950 final |
| macros | 16 single-port 256x48 | 16, 1,133,598 um2 | unchanged | unchanged |
| outline | 1.6:1, 53% starting utilisation; die 3,540,000 to 3,560,000 um2 | core 2352.96 x 1474.20 um, 52.8%; die 2373.12 x 1496.88 um, 3,552,276 um2 (run 9) | unchanged (frozen) | unchanged (frozen) |
| layers | signals Metal1 to Metal5, supply on TopMetal1 and TopMetal2 | signals Metal2 to Metal5, straps on TopMetal1 and TopMetal2, Metal5 over the macros | unchanged | unchanged |
| routing | no violation | 0 router violations, 0 antenna violations (run 9) | 0 and 0 after the round's reroute of 2,063 nets (run 10) | 0 and 0 after the round's reroute of 367 nets (run 12) |
| static IR drop | 3% a rail | 0.20% (2.4 mV) on VDD (run 9) | 0.21% (2.49 mV) on VDD (run 10) | 0.23% (2.72 mV) on VDD (run 12) |
| clock tree | fanout 8, registers at ports near the mean | skew 0.249 ns core_clk at sign-off; port registers within 0.067 ns (run 9) | unchanged tree; port registers within 0.066 ns (run 10) | unchanged tree; port registers within 0.068 ns (run 12) |
| scan | full scan, chains within one clock domain | 8 chains: 7 on core_clk (1,719 or 1,720 flops), 1 on ring_clk (1,639); flush passes on the routed netlist | flush passes on the routed netlist | flush passes on the routed netlist |
| coverage, mutants | 90% of lines and branches; mutant bars | 100% lines, 99.8% branches; mutants pass with two control survivors (run 9) | same RTL and bench; see Mutants | same RTL and bench; see Mutants |
| DRC | no marker | 0 markers, main and extra rules (run 9) | 0 markers, main and extra rules (run 10) | 0 markers, main and extra rules (run 12) |
| LVS | every pin on its net | passed (run 9) | passed (run 10) | passed (run 12) |
| power | not bounded | 106.96 mW on the workload (run 9) | 110.75 mW on the workload (run 10) | 120.35 mW on the workload (run 12) |

The hand-off views (`make handoff`) were read back into a timing session.
Their setup and hold lie within 13 ps of sign-off's for the base (+0.606 ns,
+0.126 and +0.047 ns) and within 16 ps for the ECO revision (+0.332 ns, +0.241
and +0.104 ns). For the 150 MHz grade the read-back's hold lies within 15 ps
(+0.147 and +0.070 ns), but its setup reads +0.071 ns, 46 ps under
sign-off's, at the same end (the core reset's recovery at the level-0 macro 3
address registers). The round's own extraction gives the same +0.071 ns. We
have not found why sign-off reads those wires faster here; the read-back is
the more pessimistic of the two.

## Equivalence

The equivalence checker (see `tools/README.rst`) proved in full that the
base's synthesized, placed and routed netlists equal the RTL, and that the
routed netlists of the ECO revision and of the 150 MHz grade equal both the
RTL and the base's routed netlist (`make own-checks`, `eco-own-checks`,
`grade150-own-checks`). Sign-off's equiv check proved each revision's routed
netlist equal to the synthesized netlist. Sign-off's rtl check, which
compares the routed netlist with the RTL, passes for every revision with a
note: 141 of its 44,566 compare points, the scaled products of the coring
lookup, rest on 64 random runs of 20,000 cycles rather than on a proof (run
12). Those points are among those that the equivalence checker proved.

## Mutants

Each revision's sign-off draws its mutants, and a clean rebuild can draw
again. In run 13 the three revisions drew the same 30 general and 20 control
mutants: all general ones and 18 control ones were caught. The survivors are
control mutants that change logic whose value the schedule never lets
differ, so no input sequence tells them apart (run 5):

| mutant | why no input sequence reaches it | outcome |
|---|---|---|
| bnr_detail1: feed_start inverted as the load condition of feed_first (97) | the registers then copy the window descriptor in every cycle but the start, and the descriptor is held for the whole window | survived in every revision (runs 9 to 13) |
| bnr_expand1: frame_tick stuck at 1 in the load of request_valid (102) | request_active and the pair select change only at frame starts, so loading in every cycle gives the same value | survived in every revision (runs 9 to 13) |
| bnr_detail1: feed_active stuck at 1 in sample_first (108) | the bilateral gates its boundary pulse with the sample's valid bit, so the pulse never leaves the unit while no sample flows | proved equivalent in every revision in run 13; a survivor of the ECO revision in a clean make signoff of release 1.0 (review item G4) |

## Open items

- The ECO revision's round touched 1,023 cells for one SRAM input under
  0.06 ns, which the grade's repair mends with two cells, because its hold
  repair also padded 777 ends up to 0.09 ns past the margin (listing in
  run 12). The revision stays as
  released, at half of the 3% that a round may touch; the 150 MHz grade's
  repair pads only ends under its margin.
- 192 registers stay only because of the register policy (12,193 um2 as scan
  flops, 0.9% of the cell area); the RTL is frozen, so this area item stays
  open (specification, section Registers kept by the register policy).
- Control mutants survive in every revision's draw (see Mutants); X2 of the
  review table, a core reset in the handshake's closing window, is covered
  by the specification alone.
- A lone 2048x2048 frame counted up to its last output quad reaches
  119.94 fps at 6.66 ns; the grade's goal of 120 fps holds for streamed
  frames (specification, section Throughput).
- Sign-off reads the grade's worst setup end 46 ps faster than the rounds'
  own extraction and the hand-off read-back; the cause is not found.
- The abstract closes TopMetal1 over the whole core instead of drawing its
  straps, since the writer treats it as a busy layer (integration notes).

## Releases

Release 1.1 is commit b909c64. From a clean checkout of it,
`make signoff SIGNOFF_FLAGS=--release` rebuilt all three revisions, passed
their own checks, and ran `signoff run` with `--release` on
`signoff/bnr.toml`, `signoff/bnr_eco.toml` and `signoff/bnr_150.toml`: all
three ended in **SIGNOFF PASS** (run 13), with the base's and the ECO
revision's final DEFs as in runs 9 to 11. The whole make took 47 minutes on
15 cores. At a release the sign-off command leaves the kit's extra DRC rules
out for a design of this size; they passed in runs 9, 10 and 12 on the same
layouts, where they took 45 to 50 minutes a revision, so `make signoff`
without `--release` takes about three hours. `make handoff` on the same build
wrote and read back the views of all three revisions.

Release 1.0 is commit 3f0a96c, with the base and the ECO revision, both
**SIGNOFF PASS** with `--release` from a clean checkout (run 11).

The repository keeps no tags, so a release is named by its commit.

## Documents

- `doc/plan.rst`: the specification, with the function, the schedule, the
  memory maps, clocks and resets, the frozen floorplan, the derived budgets,
  the ECO revision's limits and the 150 MHz grade.
- `doc/interface.rst`: ports, the settings ring's register map (general and as
  built), and what happens where requests meet.
- `doc/integration.rst`: notes for placing the block in the chip.
- `doc/pin_order.rst`: every pin's edge, layer and place, generated from the
  base's final DEF by `flow/pin_order.py`.
- `doc/design_review.rst`: the plan reviews' findings and what covers each.
- `tb/README.rst`: the testbench's runs.
- `runs/`: one record for each run that decided something, and the ECO rounds.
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
netlists with the RTL, the scan flush, the reset check and the early sign-off
on the placed DEF. Other targets:

| target | what it builds |
|---|---|
| `make gds` | the base to its routed database and GDS |
| `make eco` | the ECO revision, round by round on the routed base |
| `make grade150` | the 150 MHz grade, round by round on the routed base |
| `make own-checks`, `make eco-own-checks`, `make grade150-own-checks` | floorplan check, equivalence, scan flush and reset checks of each revision; the comparison of each ECO database with the base |
| `make grade150-hold-listing` | the base's ends under 0.06 ns of hold, and the ends that the ECO revision's hold cells delay |
| `make handoff` | GDS, LEF, Liberty (slow, typical, fast), netlists, SPEF and SDC of all three revisions in `build/handoff/`, each read back |
| `make picture` | pictures of the three routed layouts |
| `make pin-order` | the pin order table from the base's final DEF |
| `make signoff` | from a clean checkout: all three revisions, their own checks and their whole sign-off runs (`SIGNOFF_FLAGS=--record` or `--release`) |
