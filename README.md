# Serrana-BNR

Serrana-BNR is a multiscale Bayer noise reducer for IHP SG13G2. It sits between
the stripe read DMA and demosaic of a machine-vision camera processor, takes a
stripe of 12-bit Bayer quads at one quad per cycle, builds a three-level pyramid
for each of the four colour planes, denoises the two detail levels (a 3x3
bilateral at level 1, coring by a per-plane noise profile at level 0) and
rebuilds the image, with a fixed latency and no backpressure. Sixteen 256x48
single-port SRAMs hold the rows.

What ships is revision B in three speed grades: `bnr_b` at 132 MHz,
`bnr_eco_b` at 137 MHz and `bnr_150_b` at 150 MHz. Each is the released
database of its grade (the base, the ECO revision and the 150 MHz grade of
releases 1.0 and 1.1) with one scripted functional ECO that makes the
settings copies wait for an edge that advances the schedule. Releases 1.0
and 1.1 carry the defect that this corrects (see below).

![Routed revision B of the base, run 15](runs/15_revb_routed.png)

Routed revision B of the base (run 15), supply straps and fill left out: six
macro rows in facing pairs around three channels, stream in on the west edge,
stream out on the east edge, ring, clocks, resets and scan on the south edge.
Revision B adds three cells, so it looks the same as the released layouts
(`runs/09_base_routed.png`, `runs/10_eco_routed.png`,
`runs/12_grade150_routed.png`).

## Defect in releases 1.0 and 1.1

The base, the ECO revision and the 150 MHz grade as released in 1.0 and 1.1
can apply an update one edge early. With an update pending across a
stripe change, a pause of the read DMA whose frozen edge comes right after
the coring's boundary of the new stripe makes the coring copy at that frozen
edge, and the last quad of the previous stripe is cored with the new gains
and profiles. The bilateral's boundary has the same fault and gives nine
wrong quads at the previous stripe's bottom-right corner. The black levels
are not affected. Revision B's bench sweep (run 14) shows both faults on the
released RTL and none on revision B. A top that keeps release 1.0 or 1.1
should raise updates only while the block is idle (integration notes,
section Settings ring).

## Revision B

The fix gates the bilateral's and the coring's boundaries into the settings
unit with the schedule clock gate's enable (`eco/revb/rtl.patch`): two AND
gates in the netlist, and a 4x buffer on the advance branch in the layout.
The frozen RTL, model, bench and cases stay as they are; make copies the RTL
and the bench to `build/revb/` and applies the patches in `eco/revb/` there.
The bench's patch adds the boundary sweep to runs core_reset and ring_reset
(testbench notes, section Revision B's boundary sweep).

The golden netlist of revision B is the base's synthesized netlist with the
two gates added by `eco/revb/golden_netlist.py`, and it is `files.synth` of
all three revision B configurations. `eco/revb/layout.tcl` makes the same
change on each released final database with every existing cell locked,
routes the six changed nets again, and writes its own database, DEF,
netlist, SPEF and GDS (run 15). make rebuilds the released databases first
and checks their final DEFs against the released SHA-256 (432b4b89...,
d9e1558d..., 73bead0e...).

All three revision B databases are **signed off**. From one clean checkout
of commit ae21ff6, `make signoff SIGNOFF_FLAGS=--record` ran the own checks
and the whole sign-off of `signoff/bnr_b.toml`, `signoff/bnr_eco_b.toml` and
`signoff/bnr_150_b.toml`, in modes func and shift at the slow, typical and
fast corners: each ended in SIGNOFF PASS and was recorded in
`runs/signoff.csv` (run 16). The own checks passed on each: the comparison
with its released database (3 cells added, none resized, moved or removed,
and only the six nets that reach them changed), equivalence of the routed
netlist with the golden netlist and with the patched RTL, the scan flush,
the four-state reset check and the floorplan check. `signoff/pending` is
empty and therefore not kept.

## Targets and results

Setup is at the slow corner with 5% derates and extracted parasitics, hold at
the slow and fast corners; every figure is from sign-off's recorded run 16 at
commit ae21ff6 unless the row says otherwise.

| target | specification | bnr_b, 7.575 ns | bnr_eco_b, 7.30 ns | bnr_150_b, 6.66 ns |
|---|---|---|---|---|
| core clock | 132 MHz base, 137 MHz ECO, 150 MHz grade, at slow with OCV; setup uncertainty 3% (0.227 ns kept at 7.30 and 6.66 ns) | setup slack +0.613 ns | setup slack +0.339 ns | setup slack +0.117 ns |
| hold | 50 ps uncertainty, slow and fast | +0.113 ns slow, +0.043 ns fast | +0.225 ns slow, +0.102 ns fast | +0.132 ns slow, +0.065 ns fast |
| hold apart at SRAM inputs and flops | not under the released revision's | SRAM inputs +0.126 slow, +0.047 fast; flops +0.235, +0.064 (run 15, equal to the base's) | SRAM inputs +0.241, +0.106; flops +0.304, +0.102 (run 15, equal to the released) | SRAM inputs +0.147, +0.070; flops +0.245, +0.085 (run 15, equal to the released) |
| settings copies | only at edges that advance, or while idle | boundary sweep passes, 123 trials (run 14); gate-level runs pass (run 16) | same RTL and bench | same RTL and bench |
| scan shift | 40 ns on both clocks | setup +5.775 ns (ring_rst_n to ring_busy through the scan bypass), hold +0.043 ns | setup +5.775 ns, hold +0.102 ns | setup +5.775 ns, hold +0.065 ns |
| throughput | one quad a cycle: 105 fps at 132 MHz, 109 fps at 137 MHz, 120 fps at 150 MHz | 1.0000 quads a cycle sustained, 105.61 fps | 109.59 fps from the same figure | 120.12 fps from the same figure |
| latency | 12W + 24 cycles | 10W + 81 cycles gap-free; slack 303 at W = 244 with the hold after the last stripe (bench) | same RTL and bench | same RTL and bench |
| ECO limits | at most 3% of the base's 66,856 instances touched, no move over 20 um, no macro, pin, supply wire or clock tree cell changed | 3 cells added, none resized, moved or removed; 6 nets rerouted | the same | the same |
| equivalence | routed netlist equal to the golden netlist and to the patched RTL | proved by the equivalence checker (run 15) and by sign-off's equiv check | the same | the same |
| size | about 32,000 placed cells | 66,843 final, 55,154 in the golden netlist (planned size corrected) | 67,774 final | 66,953 final |
| macros | 16 single-port 256x48 | 16, 1,133,598 um2 | unchanged | unchanged |
| outline | 1.6:1, 53% starting utilisation; die 3,540,000 to 3,560,000 um2 | core 2352.96 x 1474.20 um, 52.8%; die 2373.12 x 1496.88 um, 3,552,276 um2 | unchanged (frozen) | unchanged (frozen) |
| layers | signals Metal1 to Metal5, supply on TopMetal1 and TopMetal2 | signals Metal2 to Metal5, straps on TopMetal1 and TopMetal2, Metal5 over the macros | unchanged | unchanged |
| routing | no violation | 0 router and 0 antenna violations after the reroute | the same | the same |
| static IR drop | 3% a rail | 0.20% (2.41 mV) on VDD | 0.21% (2.49 mV) on VDD | 0.23% (2.72 mV) on VDD |
| clock tree | fanout 8, registers at ports near the mean | skew 0.249 ns core_clk at sign-off; port registers within 0.067 ns | unchanged tree; port registers within 0.067 ns | unchanged tree; port registers within 0.068 ns |
| scan | full scan, chains within one clock domain | 8 chains: 7 on core_clk (1,719 or 1,720 flops), 1 on ring_clk (1,639); flush passes on the routed netlist | flush passes | flush passes |
| coverage, mutants | 90% of lines and branches; mutant bars | 100% lines, 99.8% branches; mutants pass with two control survivors | same RTL and bench; see Mutants | same RTL and bench; see Mutants |
| DRC | no marker | 0 markers, main and extra rules | 0 markers, main and extra rules | 0 markers, main and extra rules |
| LVS | every pin on its net | passed | passed | passed |
| power | not bounded | 106.96 mW on the workload | 110.75 mW on the workload | 120.35 mW on the workload |

The hand-off views of the three (`make handoff`) were read back into a timing
session: setup +0.606, +0.332 and +0.071 ns, hold +0.126 and +0.047 ns,
+0.241 and +0.104 ns, and +0.147 and +0.070 ns (slow and fast), as the
released revisions' views read. The grade's read-back setup lies 46 ps under
sign-off's, as in release 1.1, at the same end (the core reset's recovery
at the level-0 macro 3 address registers); we have not found why sign-off
reads those wires faster there.

## Released revisions 1.0 and 1.1

The frozen base is commit 895a19d, signed off in run 8. Its RTL and layout
scripts are unchanged since, except that the floorplan's outline, channel
heights, macro places and pin ranges became fixed settings (commit d40b7d5),
which give the same final DEF. make rebuilds it exactly (SHA-256
432b4b89...). The ECO revision is the routed base after the scripted rounds
in `eco/`, signed off by `signoff/bnr_eco.toml`. The 150 MHz grade is the
routed base after the rounds in `eco/grade150/`, signed off by
`signoff/bnr_150.toml` at 6.66 ns; its first round reads the routed base, not
the ECO revision, so that every cell it touches counts against the base. The
rounds of both are logged in `runs/eco_rounds.rst`. These configurations stay
as the records of releases 1.0 and 1.1, and `make signoff-released` still
signs them off; all three carry the defect above.

| target | base, 7.575 ns | ECO revision, 7.30 ns | 150 MHz grade, 6.66 ns |
|---|---|---|---|
| setup slack | +0.613 ns (run 9, 79e1843) | +0.339 ns (run 10, aed7d18) | +0.117 ns (run 12, f85ce5a) |
| hold slack, slow and fast | +0.113, +0.043 ns (run 9) | +0.225, +0.102 ns (run 10) | +0.132, +0.065 ns (run 12) |
| ECO rounds | | 1,023 cells (1.53%): 931 added, 92 resized (run 10) | 153 cells (0.23%): 110 added, 43 resized (run 12) |
| equivalence | synthesized, placed and routed netlists proved equal to the RTL | routed netlist proved equal to the base's and to the RTL | routed netlist proved equal to the base's and to the RTL |
| final cells | 66,840 | 67,771 | 66,950 |
| static IR drop, VDD | 0.20% (2.4 mV) | 0.21% (2.49 mV) | 0.23% (2.72 mV) |
| power on the workload | 106.96 mW | 110.75 mW | 120.35 mW |
| routing, DRC, LVS | 0 violations, 0 markers, passed | the same | the same |

## Equivalence

The equivalence checker (see `tools/README.rst`) proved revision B's golden
netlist equal to the patched RTL, and the routed netlist of each revision B
equal to both the golden netlist and the patched RTL (`make revb-own-checks`,
run 15). The same job found the base's unpatched synthesized netlist
different from the patched RTL, as it must. Sign-off's equiv check proved
each revision B's routed netlist equal to the golden netlist. Sign-off's rtl
check, which compares the routed netlist with the patched RTL, passes for
each with a note: 144 of its 44,566 compare points rest on 64 random runs
of 20,000 cycles rather than on a proof. They are registers of the coring
lookup's scaled products and thresholds and of the level-0 reduce's vertical
sums, the same kinds as the 141 points of the released revisions (review
item G3), and none lies in the settings unit. Those points are among those
that the equivalence checker proved.

For the released revisions the checker proved the base's synthesized, placed
and routed netlists equal to the RTL, and the routed netlists of the ECO
revision and of the 150 MHz grade equal to both the RTL and the base's routed
netlist (`make own-checks`, `eco-own-checks`, `grade150-own-checks`).

## Mutants

Each revision's sign-off draws its mutants, and a clean rebuild can draw
again. In run 16 the three revision B configurations drew the same 30
general and 20 control mutants as the released revisions in run 13: all
general ones and 18 control ones were caught. The survivors are control
mutants that change logic whose value the schedule never lets differ, so no
input sequence tells them apart (run 5):

| mutant | why no input sequence reaches it | outcome |
|---|---|---|
| bnr_detail1: feed_start inverted as the load condition of feed_first (97) | the registers then copy the window descriptor in every cycle but the start, and the descriptor is held for the whole window | survived in every revision (runs 9 to 13 and 16) |
| bnr_expand1: frame_tick stuck at 1 in the load of request_valid (102) | request_active and the pair select change only at frame starts, so loading in every cycle gives the same value | survived in every revision (runs 9 to 13 and 16) |
| bnr_detail1: feed_active stuck at 1 in sample_first (108) | the bilateral gates its boundary pulse with the sample's valid bit, so the pulse never leaves the unit while no sample flows | proved equivalent in every revision in runs 13 and 16; a survivor of the ECO revision in a clean make signoff of release 1.0 (review item G4) |

## Open items

- Releases 1.0 and 1.1 carry the copy defect of review item H1 and stay as
  released; revision B corrects it in release 1.2.
- The specification places the bilateral's copy only at the start of the
  stripe's first window; the sweep found the boundary two cycles before the
  range that the bench derives from the schedule, inside its margin of six
  cycles (run 14).
- The bench reports a quad computed with a mix of settings that its case
  does not hold as "none of the case"; the mixes in run 14 were identified
  with the reference model by hand.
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

Release 1.2 is commit 0a25474, and it ships revision B of all three speed
grades. From a clean checkout of it, `make signoff SIGNOFF_FLAGS=--release`
rebuilt the released databases with their DEF hashes, made revision B of
each, passed their own checks, and ran `signoff run` with `--release` on
`signoff/bnr_b.toml`, `signoff/bnr_eco_b.toml` and `signoff/bnr_150_b.toml`:
all three ended in **SIGNOFF PASS** (run 17). The whole make took 54 minutes
on 15 cores. At a release the sign-off command leaves the kit's extra DRC
rules out for a design of this size; they passed in run 16 on the same
layouts, so `make signoff` without `--release` takes about two and a half
hours. `make handoff` wrote and read back the views of the three revision B
databases.

Release 1.1 is commit b909c64, with the base, the ECO revision and the
150 MHz grade, all three **SIGNOFF PASS** with `--release` from a clean
checkout (run 13). Release 1.0 is commit 3f0a96c, with the base and the ECO
revision, both **SIGNOFF PASS** with `--release` (run 11). Both carry the
defect of review item H1 (see above).

The repository keeps no tags, so a release is named by its commit.

## Documents

- `doc/plan.rst`: the specification, with the function, the schedule, the
  memory maps, clocks and resets, the frozen floorplan, the derived budgets,
  the ECO revision's limits, the 150 MHz grade and revision B.
- `doc/interface.rst`: ports, the settings ring's register map (general and as
  built), and what happens where requests meet.
- `doc/integration.rst`: notes for placing the block in the chip.
- `doc/pin_order.rst`: every pin's edge, layer and place, generated from the
  base's final DEF by `flow/pin_order.py`.
- `doc/design_review.rst`: the plan reviews' findings and what covers each.
- `tb/README.rst`: the testbench's runs.
- `runs/`: one record for each run that decided something, and the ECO rounds
  with revision B.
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
the scan flush, the reset check and the early sign-off on the placed DEF. It
took under six minutes on 15 cores. Other targets:

| target | what it builds |
|---|---|
| `make gds` | the base to its routed database and GDS |
| `make eco` | the ECO revision, round by round on the routed base |
| `make grade150` | the 150 MHz grade, round by round on the routed base |
| `make revb` | revision B of all three, from their released databases |
| `make revb-own-checks` | the released DEFs' hashes, the golden netlist's proof, and for each revision B the comparison with its released database, equivalence, scan flush, reset check and floorplan check |
| `make revb-bench`, `make revb-bench-released` | the boundary sweep on revision B's RTL (must pass) and on the released RTL (must fail) |
| `make own-checks`, `make eco-own-checks`, `make grade150-own-checks` | the same checks for the released revisions |
| `make grade150-hold-listing` | the base's ends under 0.06 ns of hold, and the ends that the ECO revision's hold cells delay |
| `make handoff` | GDS, LEF, Liberty (slow, typical, fast), netlists, SPEF and SDC of the three revision B databases in `build/handoff/`, each read back; `make handoff-released` for releases 1.0 and 1.1 |
| `make picture` | pictures of the routed layouts |
| `make pin-order` | the pin order table from the base's final DEF |
| `make signoff` | from a clean checkout: the released databases, revision B of each, their own checks and the whole sign-off of the three revision B configurations (`SIGNOFF_FLAGS=--record` or `--release`); `make signoff-released` signs off the released configurations |
